# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz (640 ps) as one top, four hardened port slices and a hardened box clip partition, with 44 SRAM macros and 436,091 standard cells after routing.

![Routed top level](doc/img/tce_top_routed.png)

The routed top level of commit 5b163ff, drawn by `make tce_top-picture PICTURE_STAGE=final PICTURE_PIXELS=800 PICTURE=doc/img/tce_top_routed.png`. The clock pin stands on the south edge between slice 1 and slice 2. The routed slice and clip are drawn alike in `doc/img/tce_slice_routed.png` and `doc/img/tce_clip_routed.png` (500 pixels).

## Targets and results

**The design is not signed off as a whole: the slice and the clip give SIGNOFF PASS, and the top gives SIGNOFF OPEN, with all 28 of its judged checks passed and its throughput goal open.** Figures come from the closing sign-off runs of record R20 (`signoff run` of each level on commit d692e1a, with the slice and clip layouts of R15 and the top of R19) and from the project's checks of record R19, unless the table names another run. Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. Figures that rest on the typical-only Liberty of the SRAM macros are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice PASS (28 passed), clip PASS (28 passed); top OPEN (28 passed, no check failed; open on the `bench_port_gbps` goal) | R20 | d692e1a |
| `core_clk` setup, sign-off | no negative slack | clip +11.9 ps, slice +13.4 ps, top +1.2 ps | R20 | d692e1a |
| Hold, sign-off | no negative slack at SS, TT and FF | clip +4.8 ps, slice +3.0 ps, top +0.6 ps | R20 | d692e1a |
| `cfg_clk` setup | 5 ns, no negative slack | met at the top (sign-off's slack check) | R20 | d692e1a |
| Flat timing across the levels | no negative slack at SS and FF | SS setup -10.9 ps (50 endpoints: the top's descriptor inputs, one `axi_arready` and one `flit_ready` path in the slices), SS hold +13.4 ps, FF setup +116.0 ps, FF hold +3.8 ps | R19 | 5b163ff |
| Clock insertion delay | at most 650 ps across both levels | 500.4 ps at SS, 334.8 ps at FF; top to partition pins 178.9 to 199.2 ps against its 280 ps share, partitions 299 to 303 ps against 320 ps | R19 | 5b163ff |
| Clock skew | at most 120 ps across both levels | 78.4 ps at SS, 57.7 ps at FF; partition pins within 20.2 ps | R19 | 5b163ff |
| Port registers | within 25 ps of their partition's mean arrival | clip 15.2 ps, slices 26.1 ps at SS by the project's script (over by 1.1 ps); sign-off's clock check passes at every level | R19 | 5b163ff |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | top 0.93% on VDD and 1.04% on VSS; slice and clip pass sign-off's ir check | R19, R20 | 5b163ff, d692e1a |
| SLVT share | at most 32% of cells at each level | slice 22.49%, clip 20.50% (routed netlists, R15); top 27.2% of its cells (R19) | R15, R19 | 9ce3b87, 5b163ff |
| Idle standard-cell power | at most 15% of full load | 15.1% on the sector-aligned workload (53.03 of 350.39 mW), missed (listed); 14.6% on the earlier unaligned workload | R17 | 0aa1be3 |
| Scan shift | 40 chains, each shifts its length | all 40 chains pass | R15 | 9ce3b87 |
| Four-state reset | no control output unknown after reset | pass (`make reset-x`) | R15 | 9ce3b87 |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 734.0 Gb/s on sector-aligned contiguous and strided rows, missed (listed) | R17, R20 | 2c97c89, d692e1a |
| Unaligned rows (`unaligned_gbps`) | reported, the limit of two sectors a cycle | 755.6 Gb/s | R20 | d692e1a |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`, `rows160`) | 800 Gb/s | 800 Gb/s each | R20 | d692e1a |
| Packet read-out (`readout_cycles`) | at most 6 cycles | 4, the largest over every testbench run | R17 | 2c97c89 |
| Coverage | 90% of lines and branches | 100% and 100% at every level (sign-off's coverage check) | R20 | d692e1a |
| Mutants | the sign-off bars | slice 29 of 30 with the probes' extra bench and 26 of 30 by its own bench (bar 26), clip 30 of 30, top 29 of 30 | R17 | 5df2eb9 |
| Equivalence of the routed netlists | proved equal to the RTL | proved at every level (sign-off's equiv and rtl checks; `make equiv` in CI) | R20 | d692e1a |
| Routing | no overflow, no router violation | none at any level | R19, R20 | 5b163ff |
| DRC and LVS | no class of error beyond a stock ASAP7 block's | LVS and DRC pass at every level (the deck on a sample of windows); the top's M8 and M9 stacks break the deck's 1 um spacing for long edges (M8.S.6, M8.S.8, M9.S.6, M9.S.8), which stock blocks break too and sign-off does not judge | R19, R20 | 5b163ff, d692e1a |
| Starting utilization | slice 62%, clip 52% | slice 61.1% (north 62.3%, south 53.9%), clip 51.2% | R03 | 7645987 |
| Channels between partitions | at most 12 um | 7.74 to 8.32 um | R03 | 7645987 |
| Placed cells and macros | about 340,000 cells, 44 macros | 436,091 cells after routing (slice 85,172 each, clip 66,230, top 29,173), 44 macros; the specification now plans about 436,000 | R16, R19 | 5b163ff |
| Second revision | unmoved north, south and west pins, identical slice GDS, clip utilization about 65% | built to GDS and hand-off: 6,958 kept-edge pins unmoved and none on the east edge, slice GDS identical, clip starting at 66.0% and routed at +9.0 ps, top routed at -12.1 ps on two descriptor inputs; the clip signs off (SIGNOFF PASS, 29 passed, setup +20.1 ps, hold +6.6 ps), the top had no whole run | R18, R20 | 6410f91, 4a0a279 |

## Closed and open

The RTL is frozen at commit 34ddb70 (its last change is commit b89fc3e). A later RTL change needs a reason from a report, a review or a failing test.

Closed: every level routes without overflow or router violation, with GDS, views and hand-off files from `make handoff`; the slice and the clip sign off (SIGNOFF PASS, run R20), and so does the second revision's clip; the top's setup on the slices' ports, its supply drop and its V6 spacing (run R19: clock pin moved to the south edge, grid stacks over the partitions' pin middles, a 78 nm V6 cut pitch); the clock insertion delay (500.4 ps); every testbench run passes at every level, including the judged 800 Gb/s rates; coverage is 100% of lines and branches; the routed netlists are proved equal to the RTL; the scan shift passes on all 40 chains; the SLVT share and the four-state reset check pass.

Open, each with its figure in `signoff/pending`:

- the port rate `port_gbps` of 734.0 Gb/s on a workload that meets every line-rate condition: the merge pairs the sectors of strided rows only within a window, and takes a step more for a descriptor whose first window holds one sector (specification, section 3.1), which needs an RTL change to the dispatch (run R17)
- idle power at 15.1% of full load on that workload, against 15% (run R17)
- flat timing at -10.9 ps on the top's descriptor inputs: the flat view takes its reference register from the mean of all registers, which the slices dominate, and the top's registers stand up to 27 ps from the partitions' means (run R19)
- the project's clock script: the slices' port registers 1.1 ps over 25 ps from their mean, and the top's mean up to 27.1 ps from a partition's against 20 ps
- the top's margins at sign-off are 1.2 ps of setup and 0.6 ps of hold, and layouts that differ only in the grid moved them by up to 23 ps (run R19)
- three surviving mutants of the slice (the dispatch's term in the root gate's wake, read-out's issue term in its busy flag and a condition of the read planner's push), whose reasons record R17 gives
- the second revision (867.928 um die, `make rev2`, run record R18): built and routed at both levels with its pins unmoved and the slice GDS identical; its clip signs off (run R20), its top does not. The top routes at -12.1 ps on two `desc_port[0]` inputs, and its flat timing reads -13.4 ps of setup at SS and -2.5 ps of hold at FF
- CI takes 52.6 minutes against an aim of 30
One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes. The runs are recorded in `runs/`, with excerpts of the sign-off reports in `runs/excerpts/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`. Only SIGNOFF PASS from `signoff run` is signed off. `make signoff` runs every level's whole sign-off in order, the second revision's after the first's, and the project's own checks.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this. From an empty HOME in a fresh clone of commit 4a0a279 on this machine it passed in 52.6 minutes, over its aim of 30 minutes (the sector-aligned workload lengthened the bench), and its build of every level came out byte-identical to the one signed off (run record R20). Later commits change only documents, records and pending rows. It runs the `lock`, `design`, `bench`, `mutants` and `coverage` groups of `signoff` on every level, then the flow at full size through detailed routing and the ECO stage on every level, judged against `signoff/pending` (router violations and negative slack that it does not list fail), then the equivalence proof of each level's routed netlist against the RTL, `signoff run --early` and the floorplan check on every placed level.
