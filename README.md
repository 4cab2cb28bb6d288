# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz (640 ps) as one top, four hardened port slices and a hardened box clip partition, with 44 SRAM macros and 419,691 standard cells after routing. A second revision cedes a 17.8 um strip at the east edge to the NIC's transport block and keeps every other pin and the slice layout.

![Routed top level](doc/img/tce_top_routed.png)

The routed top level of the first revision (885.728 x 239.712 um), drawn by `make tce_top-picture PICTURE_STAGE=final PICTURE_PIXELS=800 PICTURE=doc/img/tce_top_routed.png` from the build of record R30 at commit e67670d. The clock pin stands on the south edge between slice 1 and slice 2. The second revision's top (867.928 um wide) is drawn alike in `doc/img/tce_top_rev2_routed.png` from the same build, and the routed slice and clip in `doc/img/tce_slice_routed.png` (record R28, the same slice layout) and `doc/img/tce_clip_routed.png` (record R25, whose clip layouts the build reproduces byte for byte).

## Current state

The figures below come from record R30, on the layouts of commit e67670d. The slice's RTL is the mended RTL of commit a141a4c (record R28), whose three faults each have a testbench run that fails before the mend and passes after it. In record R30 the clock gates and buffers of the top's port groups join their groups after the tree is built, which took the first top's static IR drop from 1.635% to 0.835% on VDD; the top's constraints are read again after every parasitics step, so that the port budgets count from the register that sign-off picks; and the top's flow keeps margins for sign-off's slower reading of the top (inputs timed 15 ps late, ECO and patch stages aiming at 20 ps of setup).

**The design is not signed off as a whole.** The slice (28 checks passed) and both clips (28 and 29, their runs of record R28 on byte-identical layouts) give SIGNOFF PASS. The first top's whole run passes 28 checks with none failing and gives SIGNOFF OPEN, because its throughput goals are open as listed; a top is signed off only with them met. The second top's whole run passes 29 checks with none failing, setup and IR drop included, and gives SIGNOFF OPEN on the same goals. Release 1.2 (commit ee15e9d, record R25) stays the last release.

## Targets and results

Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. A figure in the second-revision column that the first revision's levels give is marked "as first". Figures that rest on the typical-only Liberty of the SRAM macros (power, IR drop, and timing into and out of the macros) are estimates.

| Target | Requirement | First revision | Second revision | Run (commit) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice PASS (28 passed), clip PASS (28); top OPEN: 28 passed, goals open (listed) | clip PASS (29); top OPEN: 29 passed, goals open (listed) | R30 (e67670d); clips R28 |
| `core_clk` setup | no negative slack | slice +16.8 ps (R29), clip +11.9 ps (R28), top +0.8 ps (sign-off) | clip +19.4 ps (R28), top +8.5 ps (sign-off) | R30 (e67670d) |
| Hold | no negative slack at SS, TT and FF | slice +2.9 ps (R29), clip +4.8 ps (R28), top +2.3 ps (sign-off) | clip +2.5 ps (R28), top +2.1 ps (sign-off) | R30 (e67670d) |
| Flat timing across the levels | no negative slack at SS and FF | SS setup +2.2 ps, SS hold +8.8 ps, FF setup +119.4 ps, FF hold +3.0 ps | SS setup +0.6 ps, SS hold +16.2 ps, FF setup +129.5 ps, FF hold +1.2 ps | R30 (e67670d) |
| Clock insertion delay | at most 650 ps across both levels | 548.7 ps at SS | 554.9 ps at SS | R30 (e67670d) |
| Clock skew | at most 120 ps across both levels | 85.5 ps at SS, 86.5 ps at FF | 94.5 ps at SS, 76.8 ps at FF | R30 (e67670d) |
| Clock budgets of the plan | partition pins to registers within 320 ps, pins within 25 ps, top's mean within 20 ps of each partition's | slices 333.6 to 335.1 ps; pins 28.4 ps apart at SS and 38.0 ps at FF, slices 0 and 1 the late ones; top's mean 25.2 to 38.6 ps from slices 0 and 1 (listed) | slices 333.5 to 336.7 ps; pins 31.0 ps apart, slice 2 the late one; top's mean 40.7 ps from slice 2's (listed) | R30 (e67670d) |
| `core_clk` pin | west edge (clocks and scan) | south edge between slice 1 and slice 2, missed (listed); a west pin met 634.6 ps and 64.8 ps but failed sign-off's slack at the top | same, missed (listed) | R28 (376dd33, f1e0b9c) |
| Top's routing layers | top to M7, grid and supply pins included | signals to M7; grid straps to M9 and supply pins on M9, missed (listed): a grid that ends on M7 leaves each supply net in two parts | same, missed (listed) | R28 (5ccf264, f1e0b9c) |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | top 0.835% on VDD, 1.004% on VSS (at slice 0's pin); slice and clip within their shares (sign-off) | top 0.655% on VDD, 1.021% on VSS (at slice 1's pin) (sign-off); clip within its share (R28) | R30 (e67670d) |
| SLVT share | at most 32% of cells at each level | slice 13.05%, clip 20.50%, top 7.29% of routed cells | clip 23.10%, top 21.11% of routed cells | R28, R30 (e67670d) |
| Idle standard-cell power (SS, 0.63 V, 100 °C) | at most 15% of full load | 10.4% (29.64 of 283.99 mW) | 10.2% (29.07 of 284.02 mW) | R30 (e67670d) |
| Scan shift | 40 chains, each shifts its length | all 40 chains pass | all 40 chains pass | R30 (e67670d) |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 741.6 Gb/s, missed (listed); 732.0 to 752.8 over seeds 1 to 6 | as first | R28 (a141a4c) |
| Sector-aligned rates (`pitch96`, `pitch160`, `pitch128`, `start96`, `planes`) | 800 Gb/s each | 616.0, 665.6, 536.0, 752.0, 665.6 Gb/s, missed (listed) | as first | R28 (a141a4c) |
| `reads1k_gbps` | 800 Gb/s | 800.0 Gb/s | as first | R28 (a141a4c) |
| Read latency covered (`latency_gbps`) | 800 Gb/s at 255 cycles | 800.0 Gb/s (777.6 before the mends) | as first | R28 (a141a4c) |
| Four sectors (`cross96_gbps`) | 800 Gb/s at `SECTORS` = 4 | 800.0 Gb/s (752.8 before the mends) | as first | R28 (a141a4c) |
| Started packets | held up only by `flitN_ready` | no gap in any run (90 and 2,780 cycles before the mends) | as first | R28 (a141a4c) |
| Unaligned rows (`unaligned_gbps`) | reported, the limit of two sectors a cycle | 758.0 Gb/s | as first | R28 (a141a4c) |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`, `rows160`) | 800 Gb/s | 800 Gb/s each | as first | R28 (a141a4c) |
| Packet read-out (`readout_cycles`) | at most 6 cycles | 4, the largest over every testbench run | as first | R28 (a141a4c) |
| Coverage | 90% of lines and branches | 100% and 100% at the slice, clip and top (sign-off) | clip 100% and 100%; top 100% and 100% (sign-off) | R30 |
| Mutants | the sign-off bars | slice 29 of 30 and 19 of 20 (survivors 17 and 97, which change no output, record R27), clip 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20 | clip 30 of 30 and 18 of 20; top 30 of 30 and 20 of 20 | R30 |
| Equivalence of the routed netlists | proved equal to the RTL | slice, clip and top (sign-off's equiv group) | clip; top top (sign-off) | R30 |
| Routing | no overflow, no router violation | none at any level (flow); DRC passes at every level (sign-off) | none (flow); top's DRC passes (sign-off) | R30 (e67670d) |
| Outline | 885.7 um, then 15% of the clip ceded | 885.728 x 239.712 um | 867.928 x 239.712 um; 6,958 kept-edge pins unmoved, none on the east edge, slice GDS identical | R30 (e67670d) |
| Channels between partitions | at most 12 um | 7.744 um, 10.048 um before the clip | as first | R22 (4462946) |
| Placed cells and macros | about 340,000 cells, 44 macros | 419,691 cells after routing (slice 81,119 each, clip 66,230, top 28,985), 44 macros | clip 68,219 and top 25,978 cells | R30 (e67670d) |

## Closed and open

The RTL is that of commit a141a4c. A change of the merge's dispatch that paired sectors across tracker entries raised `port_gbps` to 798.8 Gb/s in the testbench, but was not taken (record R21). Its commits are kept in the history.

Closed: the three RTL faults of record R28, each with its testbench run; the slice and both clips sign off (SIGNOFF PASS); no check of either top's whole sign-off fails, IR drop and slack included (record R30); every level of both revisions routes without overflow or router violation and builds its GDS and hand-off views with `make handoff` and `make rev2-handoff`; flat timing across both revisions' levels; clock insertion delay and skew; the idle power at SS; scan shift; the second revision's unmoved pins and identical slice GDS; the four-state reset (record R15).

Open, each with its figure in `signoff/pending`:

- the tops' throughput goals, under which each top's whole run is OPEN: the port rate `port_gbps` of 741.6 Gb/s and five sector-aligned rates of 536.0 to 752.0 Gb/s, against 800 Gb/s: at two sectors a cycle the merge pairs sectors only within a window, takes a step more for a one-sector first window, and has no rate to spare over read-out (specification, section 3.1; records R21, R22 and R23). Three attempts missed it: the joined merge step (record R14), the read planner's sharing of a fetched window, and the paired step across entries (record R21)
- the tops' release runs, under which a top fails while its goals are open
- the top's grid above M7 and `core_clk` on the south edge, with the attempts that missed them (record R28)
- the plan's clock budgets: the mended slice's tree takes 333 to 337 ps from its pin against 320 ps; after routing, slices 0 and 1's pins in the first top and slice 2's in the second read 16 to 31 ps after the others at SS, for a cause not found, and the top's mean stands up to 40.7 ps from a slice's mean against 20 ps (record R30)
- the first top's flow reads -0.2 ps of setup in its own extraction, with the core inputs timed 15 ps later than their budgets, where sign-off reads +0.8 ps (record R30); why sign-off reads the top's tree and link wires slower than the flow's extraction was not found
- surviving mutants that change no output (records R26 and R27)

One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s). Line rate also needs that no packet be longer than the eight packets before it on its port, which one payload limit a port meets for descriptors of at least 1 KB (interface specification, section 6; record R23).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes. The runs are recorded in `runs/`, with excerpts of the sign-off reports in `runs/excerpts/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`. Only SIGNOFF PASS from `signoff run` is signed off. `make signoff` builds both revisions and runs every level's whole sign-off, the partitions side by side and the tops after them, and the project's own checks; `SIGNOFF_RELEASE_LEVELS` names the runs to judge against the release bars.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this. From an empty HOME and an empty environment but for PATH, in a fresh clone of commit 623b66a on this machine, it passed in 2288 s (38.1 minutes), over its aim of 30, with the second top's whole sign-off run beside it for its first 7 minutes; its flow reproduced the first top's flow figure of -0.2 ps, which the pending list names. A run at commit 44a7a55 failed at the floorplan check, which could not read the top's new settings, mended in commit 623b66a. At commit 53638f8 CI had passed in 2121 s (record R29). It runs the `lock`, `design`, `bench`, `mutants` and `coverage` groups of `signoff` on every level, side by side and beside the flow, then the flow at full size through detailed routing, the ECO stage and, at the top, the patch stage on every level, judged against `signoff/pending` (router violations and negative slack that it does not list fail), then the equivalence proof of each level's routed netlist against the RTL, `signoff run --early` and the floorplan check on every placed level (a miss that `signoff/pending` lists reads open), and last `make bench`, whose runs beyond the sign-off bench include the read latency of 255 cycles and the four-sector build.
