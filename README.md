# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz (640 ps) as one top, four hardened port slices and a hardened box clip partition, with 44 SRAM macros and 419,048 standard cells after routing. A second revision cedes a 17.8 um strip at the east edge to the NIC's transport block and keeps every other pin and the slice layout.

![Routed top level](doc/img/tce_top_routed.png)

The routed top level of the first revision (885.728 x 239.712 um), drawn by `make tce_top-picture PICTURE_STAGE=final PICTURE_PIXELS=800 PICTURE=doc/img/tce_top_routed.png` from the build of record R28 at commit f1e0b9c. The clock pin stands on the south edge between slice 1 and slice 2. The second revision's top (867.928 um wide) is drawn alike in `doc/img/tce_top_rev2_routed.png` from the same build, and the routed slice and clip in `doc/img/tce_slice_routed.png` and `doc/img/tce_clip_routed.png` (the clip's from record R25, whose clip layouts this build reproduces byte for byte).

## Current state

The figures below come from record R28. The slice's RTL was mended in three places (a descriptor's last packet stopped mid-way for a completion place, line rate held only to about 248 cycles of read latency, and a first row over two windows lost a cycle at `SECTORS` = 4), each with a testbench run that fails on the RTL before the mend and passes after it. Every level of both revisions was laid out again at commit f1e0b9c with `make handoff rev2-handoff`: a new slice, whose read data inputs now take the kit's RVT delay cells for hold, both tops on it, and clips whose final DEFs are byte-identical to record R25's. The idle power check now judges at SS, and the floorplan check holds the top's grid and supply pins to M7 and its clock pins to the west edge.

**The design is not signed off as a whole.** Both revisions' clips give SIGNOFF PASS on this layout (28 and 29 checks passed). The slice's whole run was stopped by the kernel for memory 34 minutes in, after 16 of its groups had passed (timing, electrical, equivalence, LVS, coverage and power among them), and was not run again. The tops' whole sign-off runs were not made on this layout: each takes about an hour and a half of the machine after the slice's, which did not fit in this record's time, so the tops' sign-off figures of record R25 describe the earlier layout only and are not repeated here. Release 1.2 (commit ee15e9d, record R25) stays the last release.

## Targets and results

Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. A figure in the second-revision column that the first revision's levels give is marked "as first". Figures that rest on the typical-only Liberty of the SRAM macros (power, IR drop, and timing into and out of the macros) are estimates. "Flow" marks a figure of the flow's own extraction, where sign-off was not run.

| Target | Requirement | First revision | Second revision | Run (commit) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | clip PASS (28 passed); slice stopped for memory after 16 groups passed, no verdict; top not run | clip PASS (29 passed); top not run | R28 |
| `core_clk` setup | no negative slack | slice met (sign-off's slack group passed; +11.2 ps in the flow), clip +11.9 ps (sign-off); top -0.8 ps (flow, listed) | clip +19.4 ps (sign-off); top -12.3 ps (flow, listed) | R28 (f1e0b9c) |
| Hold | no negative slack at SS, TT and FF | slice met (sign-off's slack group; +6.7 ps at FF in the flow), clip +4.8 ps (sign-off); top +10.0 ps at FF (flow) | clip +2.5 ps (sign-off); top +1.2 ps at FF (flow) | R28 (f1e0b9c) |
| Flat timing across the levels | no negative slack at SS and FF | SS setup -0.6 ps at `flit1_bytes[3]` (listed), SS hold +13.9 ps, FF setup +115.4 ps, FF hold +5.8 ps | SS setup -24.8 ps at `flit2_bytes[3]` (655 endpoints, listed), SS hold +18.1 ps, FF setup +122.0 ps, FF hold -2.9 ps at `u_desc_link.ready_q[0]` (listed) | R28 (f1e0b9c) |
| Clock insertion delay | at most 650 ps across both levels | 533.8 ps at SS | 544.2 ps at SS | R28 (f1e0b9c) |
| Clock skew | at most 120 ps across both levels | 112.5 ps at SS | 128.1 ps at SS, missed (listed); 81.1 ps at FF | R28 (f1e0b9c) |
| Clock budgets of the plan | partition pins to registers within 320 ps, top's mean within 20 ps of each partition's | slices 333.4 to 336.2 ps, top's mean 41.3 to 63.6 ps from the slices' (listed); pins 24.6 ps apart, port registers 14.6 ps from their mean | slices 333.9 to 336.3 ps, top's mean 42.4 to 68.5 ps from the slices', pins 26.2 ps apart (listed) | R28 (f1e0b9c) |
| `core_clk` pin | west edge (clocks and scan) | south edge between slice 1 and slice 2, missed (listed); a west pin met 634.6 ps and 64.8 ps but failed sign-off's slack at the top | same, missed (listed) | R28 (376dd33, f1e0b9c) |
| Top's routing layers | top to M7, grid and supply pins included | signals to M7; grid straps to M9 and supply pins on M9, missed (listed): a grid that ends on M7 leaves each supply net in two parts | same, missed (listed) | R28 (5ccf264, f1e0b9c) |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | not run on this layout; 0.85% and 1.02% at the top on the grid that this layout keeps | not run; 0.69% and 1.03% | R25 (fa5ece4, ee15e9d) |
| SLVT share | at most 32% of cells at each level | slice 13.05%, clip 20.50%, top 15.70% of routed cells | clip 23.10%, top 9.31% of routed cells | R28 (f1e0b9c) |
| Idle standard-cell power (SS, 0.63 V, 100 °C) | at most 15% of full load | 11.1% (31.56 of 284.86 mW); 18.2% on the layouts of commit 940c6ac | not run to its end at SS (14.3% at TT, R27) | R28 (f1e0b9c) |
| Scan shift | 40 chains, each shifts its length | all 40 chains pass | all 40 chains pass | R28 (f1e0b9c) |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 741.6 Gb/s, missed (listed); 732.0 to 752.8 over seeds 1 to 6 | as first | R28 (a141a4c) |
| Sector-aligned rates (`pitch96`, `pitch160`, `pitch128`, `start96`, `planes`) | 800 Gb/s each | 616.0, 665.6, 536.0, 752.0, 665.6 Gb/s, missed (listed) | as first | R28 (a141a4c) |
| `reads1k_gbps` | 800 Gb/s | 800.0 Gb/s (710.4 before the mends) | as first | R28 (a141a4c) |
| Read latency covered (`latency_gbps`) | 800 Gb/s at 255 cycles | 800.0 Gb/s (777.6 before the mends) | as first | R28 (a141a4c) |
| Four sectors (`cross96_gbps`) | 800 Gb/s at `SECTORS` = 4 | 800.0 Gb/s (752.8 before the mends) | as first | R28 (a141a4c) |
| Started packets | held up only by `flitN_ready` | no gap in any run (90 and 2,780 cycles before the mends) | as first | R28 (a141a4c) |
| Unaligned rows (`unaligned_gbps`) | reported, the limit of two sectors a cycle | 758.0 Gb/s | as first | R28 (a141a4c) |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`, `rows160`) | 800 Gb/s | 800 Gb/s each | as first | R28 (a141a4c) |
| Packet read-out (`readout_cycles`) | at most 6 cycles | 4, the largest over every testbench run | as first | R28 (a141a4c) |
| Coverage | 90% of lines and branches | 100% and 100% at the clip (sign-off); slice 100% and 100% in its stopped run | clip 100% and 100% | R28 |
| Mutants | the sign-off bars | clip 30 of 30 and 18 of 20; slice and top not run on this RTL | clip 30 of 30 and 18 of 20 | R28 |
| Equivalence of the routed netlists | proved equal to the RTL | proved at the clip and the slice (sign-off's equiv group); top not run | proved at the clip | R28 |
| Routing | no overflow, no router violation | none at any level (flow) | none (flow) | R28 (f1e0b9c) |
| Outline | 885.7 um, then 15% of the clip ceded | 885.728 x 239.712 um | 867.928 x 239.712 um; 6,958 kept-edge pins unmoved, none on the east edge, slice GDS identical | R28 (f1e0b9c) |
| Channels between partitions | at most 12 um | 7.744 um, 10.048 um before the clip | as first | R22 (4462946) |
| Placed cells and macros | about 340,000 cells, 44 macros | 419,048 cells after routing (slice 81,119 each, clip 66,230, top 28,342), 44 macros | clip 68,219 and top 33,369 cells | R28 (f1e0b9c) |

## Closed and open

The RTL is that of commit a141a4c. A change of the merge's dispatch that paired sectors across tracker entries raised `port_gbps` to 798.8 Gb/s in the testbench, but was not taken (record R21). Its commits are kept in the history.

Closed: the three RTL faults of record R28, each with its testbench run; every level of both revisions routes without overflow or router violation and builds its GDS and hand-off views with `make handoff` and `make rev2-handoff`; both revisions' clips sign off (SIGNOFF PASS); the idle power at SS of the first revision (11.1%), the scan shift of both revisions, the second revision's unmoved pins and identical slice GDS; clock insertion delay and skew; the four-state reset (record R15).

Open, each with its figure in `signoff/pending`:

- the tops' whole sign-off on this layout, not run (above), and the tops' release runs, under which a top fails while its goals are open
- the port rate `port_gbps` of 741.6 Gb/s and five sector-aligned rates of 536.0 to 752.0 Gb/s, against 800 Gb/s, at both tops: at two sectors a cycle the merge pairs sectors only within a window, takes a step more for a one-sector first window, and has no rate to spare over read-out (specification, section 3.1; records R21, R22 and R23). Three attempts missed it: the joined merge step (record R14), the read planner's sharing of a fetched window, and the paired step across entries (record R21)
- the top's grid above M7 and `core_clk` on the south edge, with the attempts that missed them (record R28)
- setup in the flow's extraction: the first top -0.8 ps and flat timing -0.6 ps at `flit1_bytes[3]`, behind the slice's 504.8 ps clock-to-output, and the second top -12.3 ps, where flat timing reads -24.8 ps at slice 2's flit outputs and -2.9 ps of hold at FF
- the plan's clock budgets: the mended slice's tree takes 333.4 to 336.2 ps from its pin against 320 ps, and the top's registers stand 41.3 to 63.6 ps from the slices' mean against 20 ps, which the top's tree was not rebalanced for
- surviving mutants that change no output (records R26 and R27); the slice's and the tops' mutants were not run on the mended RTL

One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s). Line rate also needs that no packet be longer than the eight packets before it on its port, which one payload limit a port meets for descriptors of at least 1 KB (interface specification, section 6; record R23).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes. The runs are recorded in `runs/`, with excerpts of the sign-off reports in `runs/excerpts/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`. Only SIGNOFF PASS from `signoff run` is signed off. `make signoff` builds both revisions and runs every level's whole sign-off, the partitions side by side and the tops after them, and the project's own checks; `SIGNOFF_RELEASE_LEVELS` names the runs to judge against the release bars.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this. From an empty HOME in a fresh clone of commit 1e2f0c2 on this machine, with nothing else running, it passed in 1583 s (26.4 minutes), within its aim of 30 (run record R27); the function groups and the flow took 14.3 minutes side by side, the equivalence proofs 1, and the early runs 10.3. CI passed on commit 6fac311 in 2224 s (37 minutes). It runs the `lock`, `design`, `bench`, `mutants` and `coverage` groups of `signoff` on every level, side by side and beside the flow, then the flow at full size through detailed routing and the ECO stage on every level, judged against `signoff/pending` (router violations and negative slack that it does not list fail), then the equivalence proof of each level's routed netlist against the RTL, `signoff run --early` and the floorplan check on every placed level (a miss that `signoff/pending` lists reads open), and last `make bench`, whose runs beyond the sign-off bench include the read latency of 255 cycles and the four-sector build. CI has not yet been run at the commits of record R28, and its times above are those of commit 1e2f0c2.
