# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz as one top, four port slices and a box clip partition, with 44 SRAM macros and about 355,000 placed cells (run R03).

![Placed top level](doc/img/tce_top_placed.png)

The placed top level, drawn by `make tce_top-picture PICTURE_PIXELS=1000 PICTURE=doc/img/tce_top_placed.png` on the flow of commit 7645987.

## Targets and results

**The design is not signed off.** Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. Figures that rest on the typical-only Liberty of the SRAM macros are estimates. The runs are recorded in `runs/`, and the testbench figures (R07) come from the RTL of commit e963182 and later.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| `core_clk` setup | 640 ps, no negative slack | slice -13.9 ps and clip -15.9 ps routed, on port paths (register to register +3.6 and +2.3 ps), top -162.8 ps routed, on the flit outputs | R12, R04, R09 | b89fc3e, 7645987, 836821e |
| Placed WNS at SS | no worse than -32 ps (5% of the period) at every level | slice -11.8 ps, clip -4.7 ps, top -23.1 ps | R12, R03, R09 | b89fc3e, 7645987, 836821e |
| `core_clk` setup, clip sign-off | no negative slack | +6.4 ps | R05 | 345eccd |
| Flat timing across the levels | no negative slack | SS setup -21.3 ps, FF hold -5.5 ps, placed, estimated parasitics | R06 | 372b0eb |
| `cfg_clk` setup | 5 ns, no negative slack | not yet run at the top | | |
| Hold | no negative slack at SS and FF | slice -69.8 / -50.7 ps, clip -62.4 / -44.7 ps routed, clip sign-off -70.4 / -49.3 ps, on link and scan inputs; top -46.9 / -57.6 ps routed | R12, R04, R05, R09 | b89fc3e, 7645987, 345eccd, 836821e |
| Clock insertion delay | at most 650 ps across both levels | not judged across both levels. Clip 278 ps (share 320 ps), top to partition pins 323 ps | R05, R04 | 345eccd, 7645987 |
| Clock skew | at most 120 ps across both levels | not judged across both levels. Clip 31 ps (share 60 ps), partition pins within 10 ps | R05, R04 | 345eccd, 7645987 |
| Port registers | within 25 ps of the mean clock arrival | clip 16 ps | R05 | 345eccd |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | clip 0.39%, slice 0.88% | R05, R08 | 345eccd, e069ee0 |
| SLVT share | at most 32% of cells at each level | slice 7.80%, clip 9.74%, top 3.21% (placed) | R03 | 7645987 |
| Idle standard-cell power | at most 15% of full load | 4.4% (14.0 of 317.4 mW), before the clock tree | R06 | 372b0eb |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 755.6 Gb/s, missed | R12 | b89fc3e |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`) | 800 Gb/s | 800, 800, 800, 800 Gb/s | R12 | b89fc3e |
| Packet read-out | at most 6 cycles | 4 by design, not measured by a run | | |
| Starting utilization | slice 62%, clip 52% | slice 61.1% (north 62.3%, south 53.9%), clip 51.2% | R03 | 7645987 |
| Channels between partitions | at most 12 um | 7.74 to 8.32 um | R03 | 7645987 |
| Placed cells and macros | about 340,000 cells, 44 macros | 355,288 cells, 44 macros | R03 | 7645987 |
| Scan shift | every chain shifts its length | all 40 chains pass | R06 | 372b0eb |
| Routing | no overflow, no router violation | slice, clip and top clean | R04, R09 | 7645987, 836821e |
| DRC and LVS | no class of error beyond a stock ASAP7 block's | clip and slice pass (DRC on a sample of windows), top fails LVS on its GDS merge | R05, R08, R10 | 345eccd, e069ee0, 836821e |
| Sign-off | SIGNOFF PASS at every level | clip FAIL (24 passed; mutants, slack, electrical, record failed), slice FAIL (23 passed; mutants, rtl, slack, record failed), top FAIL (see R10) | R05, R08, R10 | 345eccd, e069ee0, 836821e |
| Second revision | unmoved north, south and west pins, identical slice GDS, clip utilization about 65% | not started | | |

## Closed and open

Closed so far: the slice parameter `SECTORS` is 2 (run R01), the floorplan check passes at every level (R03), the slice and the clip route without overflow or router violation and have their GDS, views and hand-off files (R04), all 12 testbench runs and the four-state reset check pass (R12), the scan shift passes on all 40 chains (R06), and sign-off's coverage check reaches 100% of lines and branches at every level (R12).

Open, each with its figure in `signoff/pending` where it has one:

- the port rate `port_gbps` of 755.6 Gb/s, because two sectors a cycle do not carry contiguous sector-unaligned rows at line rate
- setup and hold of the slice and the clip on their port paths, and the partition port budgets, which leave no window for SS setup and FF hold together
- the clip's scan-enable slew and unbuffered `scan_in` ports, and the sign-off record row of each level
- the slice's mutant bar (25 of 30 caught, bar 26), where four survivors are root clock gate terms and one cannot alter a join (R12)
- the top's timing after routing (-162.8 ps setup on the flit outputs, hold -46.9/-57.6 ps) and its sign-off
- the clock tree across both levels, and the idle power after the clock tree
- the equivalence check of the flow's last netlist in CI
- the second revision, not started, and the RTL freeze, not declared

One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes.

## Tools

The project needs the machine's `signoff` command, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this; from an empty HOME in a fresh checkout on this machine it took 17.5 minutes and passed at commit 66f4ee2. It runs the `lock`, `design`, `bench` and `mutants` groups of `signoff` on every level, then the flow at full size through detailed routing on every level, judged against `signoff/pending`, then `signoff run --early` and the floorplan check on every placed level.
