# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz (640 ps) as one top, four hardened port slices and a hardened box clip partition, with 44 SRAM macros and 433,117 placed standard cells after routing.

![Routed top level](doc/img/tce_top_routed.png)

The routed top level of commit 9ce3b87, drawn by `make tce_top-picture PICTURE_STAGE=final PICTURE_PIXELS=800 PICTURE=doc/img/tce_top_routed.png`. The routed slice and clip are drawn alike in `doc/img/tce_slice_routed.png` and `doc/img/tce_clip_routed.png` (500 pixels).

## Targets and results

**The design is not signed off: the slice and the clip pass sign-off, the top does not.** Every figure below comes from the integrated build of run record R15, made from commit 1cfbee1 at every level, unless the table names another run. Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. Figures that rest on the typical-only Liberty of the SRAM macros are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice PASS (27 passed), clip PASS (27 passed), top FAIL (25 passed; ir and drc failed, slack and goals open) | R15 | 9ce3b87 (clip), 1cfbee1 |
| `core_clk` setup, sign-off | no negative slack | clip +11.9 ps, slice +13.4 ps, top -38.5 ps (`flit0_ready` into slice 0, 419 of 9,277 endpoints) | R15 | 9ce3b87, 1cfbee1 |
| Hold, sign-off | no negative slack at SS, TT and FF | clip +4.8 ps, slice +3.0 ps, top met | R15 | 9ce3b87, 1cfbee1 |
| `cfg_clk` setup | 5 ns, no negative slack | met at the top (sign-off's slack check) | R15 | 1cfbee1 |
| Flat timing across the levels | no negative slack at SS and FF | SS setup -39.6 ps (525 endpoints, the top's port paths of section 3.1 of the timing budgets), SS hold +8.7 ps, FF setup +95.5 ps, FF hold +1.8 ps | R15 | 1cfbee1 |
| Clock insertion delay | at most 650 ps across both levels | 650.7 ps at SS, missed by 0.7 ps (449.5 ps at FF); top to partition pins 330 to 346 ps against its 280 ps share, partitions within their 320 ps | R15 | 1cfbee1 |
| Clock skew | at most 120 ps across both levels | 65.5 ps at SS, 51.0 ps at FF; partition pins within 16.2 ps | R15 | 1cfbee1 |
| Port registers | within 25 ps of their partition's mean arrival | clip 15 ps, slices 26.1 ps at SS by the project's script (over by 1.1 ps); sign-off's clock check passes at every level | R15 | 1cfbee1 |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | top 5.70% on VDD and 4.89% on VSS, missed (listed), read at one node in the middle of each slice; slice and clip pass sign-off's ir check | R15 | 1cfbee1 |
| SLVT share | at most 32% of cells at each level | slice 22.49%, clip 20.50%, top 20.23% (routed netlists) | R15 | 9ce3b87 |
| Idle standard-cell power | at most 15% of full load | 15.1% on the sustained workload (53.0 of 350.4 mW, standard cells, clock tree included), missed (listed); 14.6% on the earlier workload (R15) | R17 | 9ce3b87 netlists, 916cd78 bench |
| Scan shift | 40 chains, each shifts its length | all 40 chains pass | R15 | 9ce3b87 |
| Four-state reset | no control output unknown after reset | pass (`make reset-x`) | R15 | 9ce3b87 |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 734.0 Gb/s on sector-aligned contiguous and strided rows, missed (listed) | R17 | 2c97c89 |
| Unaligned rows (`unaligned_gbps`) | reported, the limit of two sectors a cycle | 755.6 Gb/s | R17 | 2c97c89 |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`, `rows160`) | 800 Gb/s | 800 Gb/s each | R14, R15 | 9ce3b87 |
| Coverage | 90% of lines and branches | 100% and 100% at every level (sign-off's coverage check) | R15 | 9ce3b87 |
| Mutants | the sign-off bars | with the probes' extra bench: slice 29 of 30 (26 of 30 by its own bench, which binds at a release; bar 26; control 18 of 20), clip 30 of 30 with 3 replaced by proof (control 16 of 20), top 29 of 30 with 1 replaced (control 20 of 20) | R17 | 5df2eb9 |
| Equivalence of the routed netlists | proved equal to the RTL | proved at every level (sign-off's equiv and rtl checks; `make equiv` in CI) | R15 | 1cfbee1 |
| Routing | no overflow, no router violation | none at any level | R15 | 1cfbee1 |
| DRC and LVS | no class of error beyond a stock ASAP7 block's | LVS passes at every level; DRC passes at the slice and the clip (the deck on a sample of windows) and fails at the top on the 45 nm V6 spacing rule in the grid's M6 to M7 via arrays (listed) | R15 | 9ce3b87, 1cfbee1 |
| Packet read-out (`readout_cycles`) | at most 6 cycles | 4, the largest over every testbench run | R17 | 2c97c89 |
| Starting utilization | slice 62%, clip 52% | slice 61.1% (north 62.3%, south 53.9%), clip 51.2% | R03 | 7645987 |
| Channels between partitions | at most 12 um | 7.74 to 8.32 um | R03 | 7645987 |
| Placed cells and macros | about 340,000 cells, 44 macros | 433,117 cells after routing (slice 83,758 each, clip 66,230, top 31,855), 44 macros | R15 | 9ce3b87 |
| Second revision | unmoved north, south and west pins, identical slice GDS, clip utilization about 65% | built to GDS and hand-off: 6,958 kept-edge pins unmoved and none on the east edge, slice GDS identical, clip starting at 66.0% and routed at +9.0 ps, top routed at -12.1 ps on two descriptor inputs; not signed off | R18 | 6410f91 |

## Closed and open

The RTL is frozen at commit 34ddb70 (its last change is commit b89fc3e). A later RTL change needs a reason from a report, a review or a failing test.

Closed: every level routes without overflow or router violation, with GDS, views and hand-off files from `make handoff`; the slice and the clip sign off (SIGNOFF PASS, run R15); every testbench run passes at every level, including the judged 800 Gb/s rates; coverage is 100% of lines and branches; the routed netlists are proved equal to the RTL; the scan shift passes on all 40 chains; the SLVT share and the four-state reset check pass; the partitions' hold window (timing budgets, section 3.4) and the top's supply drop on VSS (run R13) are fixed.

Open, each with its figure in `signoff/pending`:

- the port rate `port_gbps` of 734.0 Gb/s on a workload that meets every line-rate condition: the merge pairs the sectors of strided rows only within a window, and takes a step more for a descriptor whose first window holds one sector (specification, section 3.1), which needs an RTL change
- the top's setup on the flit and AXI ports of the slices: the derates part the top's reference register from a slice's clock pin by about 49 ps at SS, which the slices' port budgets leave out (timing budgets, section 3.1); closing it needs new slice budgets and a partition rebuild, or a registered `flit_ready` in the slice
- the top's clock share: the trunk reaches the partition pins in 329.5 to 345.7 ps at SS against 280 ps. The plan asks for a double-width M6 trunk, but the kit's table of M6 widths allows 32 nm or 160 nm and no double width, so the trunk has double spacing at the least width; a 160 nm rule was tried and refused by the rule command (run R15)
- three surviving mutants of the slice (the dispatch's term in the root gate's wake, read-out's issue term in its busy flag and a condition of the read planner's push), whose reasons record R17 gives; the slice meets its bar with them
- the top's DRC: 47,523 markers of the V6 spacing rule in the grid's via arrays between M6 and M7, which need a cut pitch of 0.078 um
- the top's static IR drop: sign-off reads 5.70% on VDD and 4.89% on VSS at one node in the middle of each slice, where run R13 read under 0.01% with the same top grid and the same slice pin shapes; its cause was not found in this build
- idle standard-cell power at 15.1% of full load on the sustained workload, against 15% (14.6% on the earlier workload), read on the routed netlists of 9ce3b87
- the project's clock script: insertion delay 0.7 ps over 650 ps at SS, and the slices' port registers 1.1 ps over 25 ps from their mean at SS
- the second revision (867.928 um die, `make rev2`, run record R18): built and routed at both levels with its pins unmoved and the slice GDS identical, but not signed off. Its top routes at -12.1 ps on two `desc_port[0]` inputs, and its flat timing reads -13.4 ps of setup at SS and -2.5 ps of hold at FF

One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes. The runs are recorded in `runs/`, with excerpts of the sign-off reports in `runs/excerpts/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`. Only SIGNOFF PASS from `signoff run` is signed off.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this. From an empty HOME in a fresh checkout on this machine it passed at commit 82aaf41 in 36.5 minutes. It runs the `lock`, `design`, `bench`, `mutants` and `coverage` groups of `signoff` on every level, then the flow at full size through detailed routing and the ECO stage on every level, judged against `signoff/pending` (router violations and negative slack that it does not list fail), then the equivalence proof of each level's routed netlist against the RTL, `signoff run --early` and the floorplan check on every placed level.
