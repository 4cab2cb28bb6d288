# Pitohui-TCE

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s scale-up NIC. It reads boxes of up to five dimensions over four AXI4 read ports, clips them against their arrays, fills what lies outside, and sends the result as packets on four 512-bit flit outputs. It is built in ASAP7 at 1.5625 GHz (640 ps) as one top, four hardened port slices and a hardened box clip partition, with 44 SRAM macros and 436,091 standard cells after routing. A second revision cedes a 17.8 um strip at the east edge to the NIC's transport block and keeps every other pin and the slice layout.

![Routed top level](doc/img/tce_top_routed.png)

The routed top level of the first revision (885.728 x 239.712 um), drawn by `make tce_top-picture PICTURE_STAGE=final PICTURE_PIXELS=800 PICTURE=doc/img/tce_top_routed.png` from the build of record R25 at commit ee15e9d. The clock pin stands on the south edge between slice 1 and slice 2. The second revision's top (867.928 um wide) is drawn alike in `doc/img/tce_top_rev2_routed.png` from the same build, and the routed slice and clip in `doc/img/tce_slice_routed.png` and `doc/img/tce_clip_routed.png`.

## Release 1.2

Release 1.2 is commit ee15e9d, which follows release 1.1 (commit 783b320, record R24) with M7 straps at the row ends beside the partitions in both tops' power grids and a hold mend in the ECO stage. Its figures come from the whole sign-off runs of record R25: the build was made with an empty build folder at commit 7ad6bbd and brought up to date by make at fa5ece4, the partitions' layouts are byte-identical in both, and later commits change only records, documents and pending rows. **The design is not signed off as a whole.** The slice and both revisions' clips give SIGNOFF PASS. The first revision's top gives SIGNOFF OPEN with 28 checks passed and none failed: it is open on the throughput goals that the RTL misses (below). The second revision's top gives SIGNOFF OPEN with 29 checks passed and none failed, open on the same goals, now that its IR drop reads 0.69% on VDD and 1.03% on VSS against its 1.5% share. The tops' release runs (`signoff run --release`) were not made, because a top's fails by the command's rule while its goals are open; the slice and both clips passed the release bars in record R22 on the layouts that R25 keeps byte for byte.

Later commits leave the layouts as they are. They correct the flat timing check, which now passes at the first revision, add tests that catch the surviving mutants of record R25 that can change an output, and give the second revision's sign-off the probe benches of the first (records R26 and R27). A rebuild of both revisions from an empty build folder at commit b845729 gave final DEFs byte-identical to release 1.2's, and GDS files that differ only in their time stamps (record R27). The testbench and check figures of those records come from commits 64154a8 and 932c96d.

## Targets and results

Results are at the slow corner (SS, 0.63 V, 100 °C) with 5% derates unless the target names another. A figure in the second-revision column that the first revision's levels give is marked "as first". Figures that rest on the typical-only Liberty of the SRAM macros (power, IR drop, and timing into and out of the macros) are estimates.

| Target | Requirement | First revision | Second revision | Run (commit) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice PASS (28 passed), clip PASS (28 passed), top OPEN (28 passed, open on its goals) | clip PASS (29 passed), top OPEN (29 passed, open on its goals) | R25 (7ad6bbd, fa5ece4, ee15e9d) |
| Release bars (`--release`) | every level | slice PASS (29 passed), clip PASS (29 passed); top not run | clip PASS (30 passed); top not run | R22 (4462946) |
| `core_clk` setup, sign-off | no negative slack | slice +13.4 ps, clip +11.9 ps, top +10.7 ps | clip +19.4 ps, top +9.8 ps | R25 (7ad6bbd, fa5ece4, ee15e9d) |
| Hold, sign-off | no negative slack at SS, TT and FF | slice +3.0 ps, clip +4.8 ps, top +3.5 ps | clip +2.5 ps, top +1.3 ps | R25 (7ad6bbd, fa5ece4, ee15e9d) |
| `cfg_clk` setup | 5 ns, no negative slack | met at the top | met at the top | R25 (fa5ece4, ee15e9d) |
| Flat timing across the levels | no negative slack at SS and FF | SS setup +8.2 ps, SS hold +13.4 ps, FF setup +125.7 ps, FF hold +3.8 ps (passes) | SS setup -0.2 ps at `u_desc_link.spent_q[3]` on the flow's extraction, where sign-off reads +10.7 ps (listed), SS hold +13.4 ps, FF setup +123.2 ps, FF hold +3.8 ps | R27 (932c96d) |
| Clock insertion delay | at most 650 ps across both levels | 498.4 ps at SS, 332.8 ps at FF | 507.5 ps at SS, 332.7 ps at FF | R27 (932c96d) |
| Clock skew | at most 120 ps across both levels | 74.9 ps at SS, 57.3 ps at FF | 74.1 ps at SS, 43.3 ps at FF | R27 (932c96d) |
| Clock budgets of the plan | pins within 25 ps, top's mean within 20 ps of each partition's | pins 25.4 ps, top's mean up to 25.2 ps off (listed) | pins 28.1 ps, top's mean up to 21.7 ps off (listed) | R27 (932c96d) |
| Port registers | within 25 ps of their partition's mean arrival | clip 15.2 ps, slices 26.1 ps at SS by the project's script (listed); sign-off's clock check passes | clip 10.6 ps, slices as first | R19 (5b163ff), R22 (4462946) |
| Static IR drop | at most 2.5% a rail (top 1.5%, each partition 1.0%) | top 0.85% on VDD and 1.02% on VSS; every level passes sign-off's ir check | top 0.69% on VDD and 1.03% on VSS; every level passes sign-off's ir check | R25 (fa5ece4, ee15e9d) |
| SLVT share | at most 32% of cells at each level | slice 22.49%, clip 20.50%, top 27.2% of routed cells | clip 15.83%, top 4.82% of placed cells | R15 (9ce3b87), R19 (5b163ff), R22 (4462946) |
| Idle standard-cell power | at most 15% of full load | 14.2% (49.73 of 349.23 mW) | 14.3% (49.98 of 349.80 mW) | R27 (932c96d) |
| Scan shift | 40 chains, each shifts its length | all 40 chains pass | all 40 chains pass | R27 (932c96d) |
| Four-state reset | no control output unknown after reset | pass | as first (same RTL) | R15 (9ce3b87) |
| Port payload rate (`port_gbps`) | at least 800 Gb/s | 734.0 Gb/s, missed (listed); 798.8 with the change of R21, not taken | as first | R22 (4462946), R21 (fb4faa2) |
| Sector-aligned rates (`pitch96`, `pitch160`, `pitch128`, `start96`, `reads1k`, `planes`) | 800 Gb/s each | 616.0, 665.6, 536.0, 752.0, 710.4, 665.6 Gb/s, missed (listed) | as first | R22 (4462946) |
| Unaligned rows (`unaligned_gbps`) | reported, the limit of two sectors a cycle | 755.6 Gb/s | as first | R22 (4462946) |
| Judged rates (`offset64`, `stall`, `desc1k`, `joined64`, `rows160`) | 800 Gb/s | 800 Gb/s each | as first | R22 (4462946) |
| Packet read-out (`readout_cycles`) | at most 6 cycles | 4, the largest over every testbench run | as first | R17 (2c97c89) |
| Coverage | 90% of lines and branches | 100% and 100% at every level (sign-off's coverage check) | 100% and 100% | R27 (64154a8) |
| Mutants | the sign-off bars | slice 29 of 30 and 19 of 20, clip 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20; the four survivors change no output (listed) | clip 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20 | R27 (64154a8) |
| Equivalence of the routed netlists | proved equal to the RTL | proved at every level (sign-off's equiv and rtl checks) | proved | R25 (7ad6bbd, fa5ece4, ee15e9d) |
| Routing | no overflow, no router violation | none at any level | none | R22 (4462946) |
| DRC and LVS | no class of error beyond a stock ASAP7 block's | pass at every level (the deck on a sample of windows); the top's M8 and M9 stacks break the deck's 1 um spacing for long edges (M8.S.6, M8.S.8, M9.S.6, M9.S.8), which stock blocks break too and sign-off does not judge | pass | R22 (4462946), R19 (5b163ff) |
| Outline | 885.7 um, then 15% of the clip ceded | 885.728 x 239.712 um | 867.928 x 239.712 um; 6,958 kept-edge pins unmoved, none on the east edge, slice GDS identical | R25 (ee15e9d) |
| Starting utilization | slice 62%, clip 52%, then about 65% in the second clip | slice 61.1% (north 62.3%, south 53.9%), clip 51.2% | clip 66.01% | R03 (7645987), R24 (783b320) |
| Channels between partitions | at most 12 um | 7.744 um, 10.048 um before the clip | as first | R22 (4462946) |
| Placed cells and macros | about 340,000 cells, 44 macros | 432,050 cells after routing (slice 85,172 each, clip 66,230, top 25,132), 44 macros; the top's ECO took out 4,722 hold buffers and put back 2,002 | clip 68,219 and top 25,275 cells (23,912 in the first, counted alike from the final DEFs) | R24 (783b320), R25 (fa5ece4, ee15e9d) |

## Closed and open

The RTL is that of commit 34ddb70. A change of the merge's dispatch that paired sectors across tracker entries raised `port_gbps` to 798.8 Gb/s in the testbench, but was not taken into this release (record R21): the second revision's top missed setup by 37.6 ps on its slice views, and its review found a steady-state case at 750 Gb/s. Its commits are kept in the history.

Closed: flat timing across the first revision's levels (run R27); every level of both revisions routes without overflow or router violation and builds its GDS and hand-off views with `make handoff` and `make rev2-handoff`; the slice and both revisions' clips sign off (SIGNOFF PASS); the first revision's top passes every judged check other than its goals, and the second revision's top meets setup, hold and its IR drop share (run R25); the second revision's kept-edge pins are unmoved and its slice GDS is identical; every testbench run passes at every level, coverage is 100% of lines and branches, the routed netlists are proved equal to the RTL, the scan shift passes on all 40 chains of both revisions, and the SLVT share, the four-state reset, the idle power, the clock insertion delay and the clock skew pass.

Open, each with its figure in `signoff/pending`:

- the port rate `port_gbps` of 734.0 Gb/s and the six sector-aligned rates of 536.0 to 752.0 Gb/s, against 800 Gb/s, at both tops: at two sectors a cycle the merge pairs sectors only within a window, takes a step more for a one-sector first window, and has no rate to spare over read-out, and 1 KB descriptors that need a read every cycle lose two cycles each in the read planner, whose two descriptor slots are set up again only after a descriptor's last row (specification, section 3.1; records R21, R22 and R23). Three attempts missed it: the joined merge step (record R14), the read planner's sharing of a fetched window, and the paired step across entries (record R21)
- the second revision's flat timing at -0.2 ps at `u_desc_link.spent_q[3]` (run R27): the flat view reads the hand-off SPEF, on which the top's own flow reads the same, while sign-off reads +10.7 ps at that endpoint with its own extraction. The first revision's flat timing passes with +8.2 ps, now that the check counts the top's port delays from the top's own registers, as the timing budgets define, and times a gate's inputs that carry one signal one at a time, as sign-off's timer does
- the plan's clock budgets: the slices' port registers 26.1 ps from their mean against 25 ps, the partition pins 25.4 and 28.1 ps apart against 25 ps, and the top's mean up to 25.2 and 21.7 ps from a partition's against 20 ps, in the first and second revision (run R25)
- hold is thin at the tops: 3.5 ps at FF in the first revision and 1.3 ps in the second, where the ECO stage's mend put one delay cell on `u_desc_link.middle_q[2]` (sign-off read it 6.8 ps short before) and left six endpoints under its 10 ps aim whose setup would not keep the margin (run R25)
- the tops were not run against the release bars, under which a top fails while its goals are open (run R22)
- four surviving mutants that change no output: two of the slice (the dispatch's term in the root gate's wake and read-out's issue term in its busy flag), whose cycles the read planner's staging count always covers (record R27), and two of the clip's walk setup, which load a register in steps where nothing reads it (record R26). The other survivors of R25 are now caught: the clip's row link words and root gate (record R26), the top's reset hold and the second top's count span (record R27). The slice's own bench alone catches 26 of its 30 drawn mutants, the bar at a release, because four that hold a root gate open are caught only by the probe bench

One limit is known and stays listed: a strided row that touches more 128-byte windows than it has 64-byte units cannot be carried at 800 Gb/s by one read channel. The testbench reports its rate as `strided_gbps` (496.0 Gb/s). Line rate also needs that no packet be longer than the eight packets before it on its port, which one payload limit a port meets for descriptors of at least 1 KB (interface specification, section 6; record R23).

The design is described in `doc/`: the Pitohui-TCE specification, interface specification, partition links, port slice, timing budgets, design review and integration notes. The runs are recorded in `runs/`, with excerpts of the sign-off reports in `runs/excerpts/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, with Verilator for the testbench runs that it makes, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in `tools/README.rst`. Only SIGNOFF PASS from `signoff run` is signed off. `make signoff` builds both revisions and runs every level's whole sign-off, the partitions side by side and the tops after them, and the project's own checks; `SIGNOFF_RELEASE_LEVELS` names the runs to judge against the release bars.

## Test

```
make ci
```

`.ci/run` installs what CI needs and calls this. From an empty HOME in a fresh clone of commit 1e2f0c2 on this machine, with nothing else running, it passed in 1583 s (26.4 minutes), within its aim of 30 (run record R27); the function groups and the flow took 14.3 minutes side by side, the equivalence proofs 1, and the early runs 10.3. CI passed on commit 6fac311 in 2224 s (37 minutes). It runs the `lock`, `design`, `bench`, `mutants` and `coverage` groups of `signoff` on every level, side by side and beside the flow, then the flow at full size through detailed routing and the ECO stage on every level, judged against `signoff/pending` (router violations and negative slack that it does not list fail), then the equivalence proof of each level's routed netlist against the RTL, `signoff run --early` and the floorplan check on every placed level.
