.. ==========================================================================
.. r29-top-balance.rst -- the tops' clock balanced to the mended slice
.. ==========================================================================

====================================================================
R29 The tops' clock balanced to the mended slice, and whole sign-off
====================================================================

The tops of record R28 were laid out on the mended slice with their
registers aimed where the slices of record R11 had put them, 41 to 69 ps
ahead of the mended slices' registers. Their trees were balanced to the
mended partitions, a patch stage took the last setup misses of the routed
tops, and every level of both revisions was signed off whole, each run with
nothing but flow or check runs of a few cores beside it.

1. The tops' clock balance
==========================

Across both levels of record R28 the mended slices' registers stood a mean
313 ps after their clock pins at SS (207 ps at FF) and the clip's 294 ps
(193 ps), while the tops aimed their own registers 264 ps (188 ps) after
the partition pins, the slices' latency of record R11 less 20 ps. The top's
registers then stood 41 to 64 ps ahead of the slices' means at SS in the
first revision and 42 to 69 ps in the second, against the plan's 20 ps,
and the skew across both levels was 112.5 ps and 128.1 ps (limit 120 ps).

The aim is now midway between the slices' and the clip's mean latency,
within 10 ps of each, plus the 9 ps at SS (6 ps at FF) by which routing had
brought the top's registers nearer the pins than the tree stage's estimate:
312 ps at SS and 206 ps at FF after the pins (commit 369cfe9). A chain of
delay cells at a pin or at the register root comes in steps of a whole
cell, and slice 1's pin had stood 13.5 ps from its target at SS in record
R28, so each cell of a chain may then be swapped to another size and
threshold voltage for finer steps.

Three trees were built, each judged by the clock tree and flat timing
checks on the routed levels (``make check-flat-timing check-clock-tree``
at both revisions):

=============================  ==================  ==================  ==================
Figure at SS (first / second)  R28                 trial 1             trial 2 (taken)
=============================  ==================  ==================  ==================
skew, both levels              112.5 / 128.1 ps    78.8 / 99.2 ps      75.9 / 91.7 ps
top's mean from the slices'    41.3-63.6 /         3.0-17.5 /          1.5-13.6 /
                               42.4-68.5 ps        2.8-40.6 ps         0.2-35.2 ps
top's mean from the clip's     18.2 / --           23.3 / 23.0 ps      24.3 / 20.8 ps
partition pins apart           24.6 / 26.2 ps      18.9 / 41.3 ps      18.4 / 36.5 ps
flow setup, top                -0.8 / -12.3 ps     -1.4 / +1.6 ps      -1.2 / -1.2 ps
flow hold at FF, top           +10.0 / +1.2 ps     +5.5 / -5.9 ps      +9.9 / +10.0 ps
flat setup at SS               -0.6 / -24.8 ps     +0.4 / +4.6 ps      -1.2 / -1.3 ps
flat hold at FF                +5.8 / -2.9 ps      -0.8 / -5.0 ps      +2.4 / +4.0 ps
=============================  ==================  ==================  ==================

Trial 1 let the swaps take RVT cells. Slice 2's chain in the second top
ended in an RVT ``BUFx2``, whose pin read 204 ps in the tree stage's
estimate and 216 ps once routed, where the other pins stood at 175 to 190
ps. Trial 2 keeps the swaps to SLVT and LVT. Slice 2's pin in the second
top still reads 204 to 205 ps at SS once routed, against 197.8 ps in the
estimate and 169 to 185 ps at the other pins; at FF it is within 9 ps of
them. Its chain's four cells were legalised about 9 um apart on both axes,
and the cause of the 20 to 35 ps at SS was not found. Its figures stay over
the plan's budgets and are listed.

A third trial aimed every partition's registers at one mean arrival, with a
delay cell at the clip's pin for its shallower tree, and the top's
registers at that arrival. The tree stage put the clip's pin within 2.2 ps
of its target at both corners, but it aimed the top's registers 11.5 ps
later than trial 2, and after the stage's repair the first top read
-5.0 ps of hold at SS and -7.8 ps at FF, worst from ``desc_valid`` to
``u_regs.post_seen_q[3]`` (trial 2's tree stage: +6.5 and +2.1 ps). A later
top also costs the slices' AXI inputs, which set the second top's worst
path in trial 2. It was not routed.

The ports' delays count from the top's mean register, whose clock path
carries the derates without reconvergence credit, so every picosecond of
the top's latency narrows each port's window by 0.1 ps at each end. The
descriptor inputs, whose paths join late and early registers of the
descriptor link, have the least room, and their hold and setup moved by a
few picoseconds between the trials.

2. The patch stage
==================

The first top's whole sign-off run on trial 2 failed its slack group at
-1.166 ps, one endpoint::

    FAIL  slack        35 of 36 items passed, 439 s
            fail setup/func/SS: -0.001166 ns (at least 0), u_desc_link.u_beat_pipe.g_stage[1].u_stage.data_q[117]$_DFF_P_/QN to u_clip/desc_data[117]; 1 of 9277 endpoints miss, by 0.001166 ns in all

The flow's extraction had read the same path at -1.2 ps. The run was
stopped after 11 minutes, with 20 groups passed and that one failed. The
patch stage (commit 93091a7) follows the ECO stage at the tops: it swaps
buffers and inverters on the paths under 3 ps of setup to a larger size or
a faster threshold voltage, one at a time, while the worst setup slack
rises and hold keeps 5 ps or its value, and routes only their nets again.

=============  ==============  ===================================================  =============
Top            Before          Swaps                                                After
=============  ==============  ===================================================  =============
first          -1.2 ps setup,  an ``INVx1`` to ``INVx2`` (SLVT), a hold ``BUFx4``   +3.1 ps,
               +9.9 ps hold    from RVT to LVT, a ``BUFx2`` to ``BUFx10`` (LVT)     +9.9 ps
second         -0.8 ps setup,  two hold ``BUFx2`` (RVT) to ``BUFx10`` (LVT)         +1.1 ps,
               +3.1 ps hold                                                         +3.1 ps
=============  ==============  ===================================================  =============

Both routed the changed nets with no router violation. The second top
starts from the first top's final database, so it was laid out again after
the first top's patch, and its ECO stage then came out at -0.8 ps rather
than -1.2 ps. The second top's patch
stopped at +1.1 ps, where the worst paths run from ``axi0_rdata`` through
an input buffer and hold buffers into slice 0, and no swap raised setup
without taking hold below its floor.

3. Layouts
==========

Only the tops were laid out again (``make tce_top-handoff rev2-handoff``
at commit 93091a7). The slice's and clips' final DEFs are those of record
R28. The following table gives the flow's figures of the final databases.

=========================  ==========  ==========  ==========  ==========
Level                      Setup SS    Hold FF     Hold SS     Final DEF
=========================  ==========  ==========  ==========  ==========
slice                      +11.2 ps    +6.7 ps     +18.7 ps    495154ec
clip (both revisions)      as R25      as R25      as R25      d137f658
second clip                as R25      as R25      as R25      cfbfcd06
first top                  +3.1 ps     +9.9 ps     +29.5 ps    73aed227
second top                 +1.1 ps     +3.1 ps     +24.2 ps    8a1239fa
=========================  ==========  ==========  ==========  ==========

The tops came out of global route at -121.6 and -46.8 ps of setup, and
their ECO stages trimmed 3,532 and 3,470 hold buffers and changed 2,559 and
9,046 cells.

4. Sign-off
===========

The runs were made with the command lines of ``make signoff``, one at a
time: the slice at 8 cores with nothing beside it (82 minutes), the first
top at 11 cores beside the second top's layout and the first revision's
idle power and scan checks (65 minutes), and the second top at 11 cores
beside the second revision's idle power and scan checks. The clips' runs of
record R28 stand, since their final DEFs are unchanged. The following table
gives the runs (excerpts in ``runs/excerpts/r29/``).

==================  ==============================  =================================================
Run                 Verdict                         Figures
==================  ==============================  =================================================
slice               SIGNOFF PASS, 28 passed         setup +16.8 ps, hold +2.9 ps, mutants 29 of 30
                                                    and 19 of 20, coverage 100% and 100%
first clip          SIGNOFF PASS, 28 passed (R28)   setup +11.9 ps, hold +4.8 ps
second clip         SIGNOFF PASS, 29 passed (R28)   setup +19.4 ps, hold +2.5 ps
first top           SIGNOFF FAIL: ir; goals open;   setup +2.4 ps, hold +1.6 ps, IR drop 1.635% on
                    27 passed                       VDD and 1.479% on VSS, mutants 30 of 30 and
                                                    20 of 20, coverage 100% and 100%, 25,741 cells
second top          SIGNOFF FAIL: slack, ir;        setup -8.9 ps at the slices' AXI read data
                    goals open; 27 passed           inputs (402 endpoints), hold +8.4 ps, IR drop
                                                    1.510% on VDD, mutants 30 of 30 and 20 of 20,
                                                    coverage 100% and 100%, 30,404 cells
==================  ==============================  =================================================

The first top's IR check failed at ``clkbuf_5_0_0_core_clk`` (6.5,
21.9 um)::

    FAIL  ir           1 of 2 items passed, 1510 s
            fail drop/VDD: 1.6353 % (at most 1.5), 11.4 mV at clkbuf_5_0_0_core_clk (6.534, 21.87)

Binned over 20 um squares of the die, the drop is 11.4 mV in the square at
the west edge that holds that buffer and at most 5.8 mV in any other. Within
25 um of the west edge, the five rows from y = 21.0 to 22.2 um hold 26 of
the top's 98 clock gates and 24 of its clock buffers, which switch every
cycle. None of those clock gates stood in that strip after placement, and
all 26 did after the clock tree stage, which also resized them:
``clockgate$_58`` went from (31.5, 1.9) um as an RVT ``ICGx2`` to (5.1,
21.9) um as an LVT ``ICGx5``, and ``clockgate$_36`` from (13.3, 26.2) um
to (6.4, 21.9) um. The top's drop was 0.85% in record R25. The miss is listed in
``signoff/pending``, after the run; spreading those cells means a new
layout of both tops and their runs again, which did not fit in this
record's time.

The second top's slack group failed at the slices' AXI read data inputs::

    FAIL  slack        35 of 36 items passed, 362 s
            fail setup/func/SS: -0.008856 ns (at least 0), axi1_rdata[175] to u_slice1/axi_rdata[175]; 402 of 9277 endpoints miss, by 0.9969 ns in all

Of the 402 endpoints, 398 are ``axi_rdata`` inputs of the slices (312 at
slice 0). Sign-off counts the port budgets from
``u_regs.g_port[3].u_done.g_segment[0].part_q[4]``, the register nearest
the mean arrival at SS, which its path report puts at 492.4 ps. The flow's
hand-off constraints, read in a session of SS and FF, count them from
``u_desc_link.u_beat_pipe.g_stage[1].u_stage.data_q[0]``, at 480.8 ps at
SS, so the flow read those paths at +1.1 ps. At the first top the two
choices agreed within 0.04 ps. Those inputs pass through an input buffer
and two or three RVT hold buffers, and the patch stage found no swap that
raised their setup without taking hold below its floor. The miss is listed.

5. Project checks
=================

The project's checks ran on the layouts of section 3 with the command
lines of ``make check-all CHECK_STAGE=final CHECK_NETLIST=final.v``, each
target on its own, the idle power and scan shift checks beside the tops'
sign-off runs. The following table gives the results.

=========================  ======================================  ======================================
Check                      First revision                          Second revision
=========================  ======================================  ======================================
flat timing                PASS: SS setup +1.7 ps, SS hold         PASS: SS setup +1.0 ps, SS hold
                           +13.9 ps, FF setup +121.9 ps, FF        +18.1 ps, FF setup +124.6 ps, FF
                           hold +2.4 ps                            hold +3.1 ps
clock tree                 PASS: insertion 524.9 ps, skew          PASS: insertion 540.5 ps, skew
                           75.9 ps at SS; 5 budgets over           89.8 ps at SS; 8 budgets over
idle power at SS           PASS: 9.7% (27.53 of 283.29 mW)         PASS: 11.0% (31.33 of 285.52 mW)
scan shift                 PASS, 40 chains                         PASS, 40 chains
floorplan                  OPEN: grid layers and clock pin         OPEN: the same
pins unmoved, slice GDS    --                                      PASS: 6,958 pins, none moved
=========================  ======================================  ======================================

The flat figures of the first revision are those after the patch stage;
before it, the first top's path into the clip read -1.2 ps there too.

6. Not run and open
===================

- Static IR drop at both tops, over the top's 1.5% share on VDD (1.635%
  and 1.510%) at the cluster of clock gates and clock buffers at the west
  edge (section 4). Spreading them, by padding or a placement region for
  the clock gates before the tree stage, is the next step, with both tops
  laid out and signed off again.
- The second top's setup at the slices' AXI read data inputs, -8.9 ps in
  sign-off against +1.1 ps in the flow, because sign-off counts the port
  budgets from the register nearest the mean at SS and the flow's session
  of SS and FF from another, 11.6 ps earlier there. The flow should time
  the port budgets from sign-off's reference at each corner; then those
  inputs' hold buffers set how much setup is left.
- The plan's clock budgets (section 1): the slices' 333 to 337 ps from
  their pins against 320 ps, the first top's 24.3 ps from the clip's mean,
  and slice 2's late pin in the second top, whose cause was not found.
- The tops' release runs, the top's grid above M7 and its south clock pin
  (record R28), and the throughput goals, listed as before.

7. CI
=====

``.ci/run`` passed from an empty HOME in a fresh clone of commit 53638f8
on this machine, with nothing else running, in 2121 s (35.4 minutes). Its
flow reproduced the first top's patched figures (+3.1 ps setup, +9.9 ps
hold at FF) and the flow gate passed; the routed netlists of all three
levels were proved equal to the RTL, and ``make bench`` passed.
