# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz (640 ps) as one top, four hardened port slices and a hardened box clip partition, with 44 SRAM macros and 416,447 standard cells after routing. A second revision cedes a 17.8 um strip at the east edge to the NIC's transport block and keeps every other pin and the slice layout.

![Routed top level](doc/img/tce_top_routed.png)

The routed top level of the first revision (885.728 x 239.712 um), drawn by `make tce_top-picture PICTURE_STAGE=final PICTURE_PIXELS=800 PICTURE=doc/img/tce_top_routed.png` from the build of record R29 at commit 93091a7. The clock pin stands on the south edge between slice 1 and slice 2. The second revision's top (867.928 um wide) is drawn alike in `doc/img/tce_top_rev2_routed.png` from the same build, and the routed slice and clip in `doc/img/tce_slice_routed.png` (record R28, the same slice layout) and `doc/img/tce_clip_routed.png` (record R25, whose clip layouts the build reproduces byte for byte).

## Current state

The figures below come from record R29, on the layouts of commit 93091a7. The slice's RTL is the mended RTL of commit a141a4c (record R28), whose three faults each have a testbench run that fails before the mend and passes after it. The tops' clock trees were balanced to the mended slice: the top's registers are aimed midway between the slices' and the clip's mean register latency, which took the skew across both levels from 112.5 to 75.9 ps at SS. A patch stage after the ECO stage swaps cells on the routed tops' last setup misses. Both revisions' flat timing across the levels now passes.

**The design is not signed off as a whole.** The slice (28 checks passed) and both clips (28 and 29, their runs of record R28 on byte-identical layouts) give SIGNOFF PASS on this layout. The first top's whole run gives SIGNOFF FAIL on one check: static IR drop of 1.635% on VDD against the top's 1.5% share, at a cluster of clock gates and clock buffers at the west edge; its slack, DRC, LVS, equivalence, mutants and coverage pass, and its goals are open as listed. The second top's run gives SIGNOFF FAIL on two checks: setup of -8.9 ps at the slices' AXI read data inputs, which the flow read at +1.1 ps because it counts the port budgets from another reference register than sign-off does, and IR drop of 1.510% on VDD at the same cluster; both misses are listed. Release 1.2 (commit ee15e9d, record R25) stays the last release.

## Targets and results

Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. A figure in the second-revision column that the first revision's levels give is marked "as first". Figures that rest on the typical-only Liberty of the SRAM macros (power, IR drop, and timing into and out of the macros) are estimates.

| Target | Requirement | First revision | Second revision | Run (commit) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice PASS (28 passed), clip PASS (28); top FAIL on IR drop alone (27 passed, goals open) | clip PASS (29); top FAIL on slack and IR drop (27 passed, goals open; both listed) | R29 (93091a7); clips R28 |
| `core_clk` setup | no negative slack | slice +16.8 ps, clip +11.9 ps, top +2.4 ps (sign-off) | clip +19.4 ps, top -8.9 ps at `axi1_rdata[175]`, 402 endpoints, missed (listed) (sign-off) | R29 (93091a7) |
| Hold | no negative slack at SS, TT and FF | slice +2.9 ps, clip +4.8 ps, top +1.6 ps (sign-off) | clip +2.5 ps, top +8.4 ps (sign-off) | R29 (93091a7) |
| Flat timing across the levels | no negative slack at SS and FF | SS setup +1.7 ps, SS hold +13.9 ps, FF setup +121.9 ps, FF hold +2.4 ps | SS setup +1.0 ps, SS hold +18.1 ps, FF setup +124.6 ps, FF hold +3.1 ps | R29 (93091a7) |
| Clock insertion delay | at most 650 ps across both levels | 524.9 ps at SS | 540.5 ps at SS | R29 (93091a7) |
| Clock skew | at most 120 ps across both levels | 75.9 ps at SS, 54.1 ps at FF | 89.8 ps at SS, 51.8 ps at FF | R29 (93091a7) |
| Clock budgets of the plan | partition pins to registers within 320 ps, pins within 25 ps, top's mean within 20 ps of each partition's | slices 333.5 to 335.0 ps, top's mean 24.3 ps from the clip's (listed); pins 18.4 ps apart, top's mean 1.5 to 13.6 ps from the slices' | pins 35.0 ps apart, slice 2's pin the late one, top's mean 40.6 ps from slice 2's (listed) | R29 (93091a7) |
| `core_clk` pin | west edge (clocks and scan) | south edge between slice 1 and slice 2, missed (listed); a west pin met 634.6 ps and 64.8 ps but failed sign-off's slack at the top | same, missed (listed) | R28 (376dd33, f1e0b9c) |
| Top's routing layers | top to M7, grid and supply pins included | signals to M7; grid straps to M9 and supply pins on M9, missed (listed): a grid that ends on M7 leaves each supply net in two parts | same, missed (listed) | R28 (5ccf264, f1e0b9c) |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | top 1.635% on VDD, missed (listed), 1.479% on VSS; slice and clip within their shares (sign-off) | top 1.510% on VDD, missed (listed), 1.262% on VSS (sign-off); clip within its share (R28) | R29 (93091a7) |
| SLVT share | at most 32% of cells at each level | slice 13.05%, clip 20.50%, top 7.59% of routed cells | clip 23.10%, top 17.64% of routed cells | R28, R29 (93091a7) |
| Idle standard-cell power (SS, 0.63 V, 100 °C) | at most 15% of full load | 9.7% (27.53 of 283.29 mW) | 11.0% (31.33 of 285.52 mW) | R29 (93091a7) |
| Scan shift | 40 chains, each shifts its length | all 40 chains pass | all 40 chains pass | R29 (93091a7) |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 741.6 Gb/s, missed (listed); 732.0 to 752.8 over seeds 1 to 6 | as first | R28 (a141a4c) |
| Sector-aligned rates (`pitch96`, `pitch160`, `pitch128`, `start96`, `planes`) | 800 Gb/s each | 616.0, 665.6, 536.0, 752.0, 665.6 Gb/s, missed (listed) | as first | R28 (a141a4c) |
| `reads1k_gbps` | 800 Gb/s | 800.0 Gb/s | as first | R28 (a141a4c) |
| Read latency covered (`latency_gbps`) | 800 Gb/s at 255 cycles | 800.0 Gb/s (777.6 before the mends) | as first | R28 (a141a4c) |
| Four sectors (`cross96_gbps`) | 800 Gb/s at `SECTORS` = 4 | 800.0 Gb/s (752.8 before the mends) | as first | R28 (a141a4c) |
| Started packets | held up only by `flitN_ready` | no gap in any run (90 and 2,780 cycles before the mends) | as first | R28 (a141a4c) |
| Unaligned rows (`unaligned_gbps`) | reported, the limit of two sectors a cycle | 758.0 Gb/s | as first | R28 (a141a4c) |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`, `rows160`) | 800 Gb/s | 800 Gb/s each | as first | R28 (a141a4c) |
| Packet read-out (`readout_cycles`) | at most 6 cycles | 4, the largest over every testbench run | as first | R28 (a141a4c) |
| Coverage | 90% of lines and branches | 100% and 100% at the slice, clip and top (sign-off) | clip 100% and 100%; top 100% and 100% (sign-off) | R29 |
| Mutants | the sign-off bars | slice 29 of 30 and 19 of 20 (survivors 17 and 97, which change no output, record R27), clip 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20 | clip 30 of 30 and 18 of 20; top 30 of 30 and 20 of 20 | R29 |
| Equivalence of the routed netlists | proved equal to the RTL | slice, clip and top (sign-off's equiv group) | clip; top top (sign-off) | R29 |
| Routing | no overflow, no router violation | none at any level (flow); DRC passes at every level (sign-off) | none (flow) | R29 (93091a7) |
| Outline | 885.7 um, then 15% of the clip ceded | 885.728 x 239.712 um | 867.928 x 239.712 um; 6,958 kept-edge pins unmoved, none on the east edge, slice GDS identical | R29 (93091a7) |
| Channels between partitions | at most 12 um | 7.744 um, 10.048 um before the clip | as first | R22 (4462946) |
| Placed cells and macros | about 340,000 cells, 44 macros | 416,447 cells after routing (slice 81,119 each, clip 66,230, top 25,741), 44 macros | clip 68,219 and top 30,404 cells | R29 (93091a7) |

## Closed and open

The RTL is that of commit a141a4c. A change of the merge's dispatch that paired sectors across tracker entries raised `port_gbps` to 798.8 Gb/s in the testbench, but was not taken (record R21). Its commits are kept in the history.

Closed: the three RTL faults of record R28, each with its testbench run; the slice and both clips sign off (SIGNOFF PASS); every level of both revisions routes without overflow or router violation and builds its GDS and hand-off views with `make handoff` and `make rev2-handoff`; flat timing across both revisions' levels; clock insertion delay and skew; the idle power at SS; scan shift; the second revision's unmoved pins and identical slice GDS; the four-state reset (record R15).

Open, each with its figure in `signoff/pending`:

- the first top's static IR drop of 1.635% on VDD against its 1.5% share, at 26 of its clock gates and 24 of its clock buffers that stand within 25 um of the west edge in five rows; spreading them was not tried (record R29); the second top reads 1.510% on VDD at the same cluster
- the second top's setup of -8.9 ps at the slices' AXI read data inputs (402 endpoints): sign-off counts the port budgets from the register nearest the mean at SS and the flow's session of SS and FF from one 11.6 ps earlier there, so the flow read +1.1 ps; the flow does not yet time the budgets from sign-off's reference (record R29)
- the tops' release runs, under which a top fails while its goals are open
- the port rate `port_gbps` of 741.6 Gb/s and five sector-aligned rates of 536.0 to 752.0 Gb/s, against 800 Gb/s, at both tops: at two sectors a cycle the merge pairs sectors only within a window, takes a step more for a one-sector first window, and has no rate to spare over read-out (specification, section 3.1; records R21, R22 and R23). Three attempts missed it: the joined merge step (record R14), the read planner's sharing of a fetched window, and the paired step across entries (record R21)
- the top's grid above M7 and `core_clk` on the south edge, with the attempts that missed them (record R28)
- the plan's clock budgets: the mended slice's tree takes 333 to 337 ps from its pin against 320 ps; the first top's registers stand 24.3 ps from the clip's mean against 20 ps; in the second revision slice 2's pin reads 19 to 35 ps after the others at SS, for a cause not found (record R29)
- surviving mutants that change no output (records R26 and R27)

One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s). Line rate also needs that no packet be longer than the eight packets before it on its port, which one payload limit a port meets for descriptors of at least 1 KB (interface specification, section 6; record R23).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes. The runs are recorded in `runs/`, with excerpts of the sign-off reports in `runs/excerpts/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`. Only SIGNOFF PASS from `signoff run` is signed off. `make signoff` builds both revisions and runs every level's whole sign-off, the partitions side by side and the tops after them, and the project's own checks; `SIGNOFF_RELEASE_LEVELS` names the runs to judge against the release bars.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this. From an empty HOME in a fresh clone of commit 53638f8 (record R29) on this machine, with nothing else running, it passed in 2121 s (35.4 minutes), over its aim of 30; at commit 1e2f0c2 it had taken 1583 s (run record R27). It runs the `lock`, `design`, `bench`, `mutants` and `coverage` groups of `signoff` on every level, side by side and beside the flow, then the flow at full size through detailed routing, the ECO stage and, at the top, the patch stage on every level, judged against `signoff/pending` (router violations and negative slack that it does not list fail), then the equivalence proof of each level's routed netlist against the RTL, `signoff run --early` and the floorplan check on every placed level (a miss that `signoff/pending` lists reads open), and last `make bench`, whose runs beyond the sign-off bench include the read latency of 255 cycles and the four-sector build.
