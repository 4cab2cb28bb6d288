.. ==========================================================================
.. r30-top-closure.rst -- the tops' IR drop, port references and margins
.. ==========================================================================

======================================================================
R30 The tops' IR drop, port references on extracted wires, and margins
======================================================================

Record R29 left both tops failing sign-off: static IR drop over the top's
1.5% share on VDD at a cluster of clock cells by the west edge, and, at
the second top, setup of -8.9 ps at the slices' AXI read data inputs. This
record finds the cause of each, mends the top's flow, and lays out both
tops again on the slice and clips of record R28. Six layouts of the first
top were judged by sign-off's ``ir`` or ``slack`` group on the way.

1. IR drop at the top's clock cells
===================================

The clock gates and buffers of the cluster drive the completion link's
registers, which stand in an inclusive region (``port_group_1``, 0 to
28.95 um by 0.05 to 21.33 um) beside their west pins. The tree builder put
those cells at their sinks, inside the region, and legalizing stacked them
along its north edge, since they were not members: in record R29's first
top the rows at y = 21.33 and 21.87 um held 0.36 mW within 27 um, and the
drop was 5.8 to 11.4 mV in those rows against at most 2.5 mV in the rows
below and above. Rows of 0.27 um carry their current on their own rails,
so the drop follows the power of each row rather than of an area.

After the tree is built, each clock cell whose sinks are mostly one port
group's now joins that group, leaves first, and moves to the mean place of
its sinks before legalizing (commit 44199d8). The trunk and the balance
then see the moved cells. On the layouts of section 4, 76 cells joined at
the first top and 77 at the second.

2. Port references on extracted wires
=====================================

Once the tree stands, the port delays count from the register nearest the
mean clock arrival, which the constraints pick when they are read. Every
stage read them before its parasitics, so the pick went by wireless
arrivals. In record R29's second top it fell 11.6 ps before the mean at
SS, which let the flow read the AXI read data inputs at +1.1 ps where
sign-off read -8.9 ps. On the first layout of this record it fell 25 ps
after the mean, and the flow read ``flit3_data[319]`` at +5.6 ps where flat
timing read -19.2 ps and sign-off's hold check failed at FF (-10.3 ps from
``desc_port[1]`` to ``u_regs.post_seen_q[0]``, 102 endpoints), since a late
reference leaves the inputs' hold optimistic.

The top's settings now trace the parasitics commands and read the
constraints again after each once the tree stands (commit 2cf9b04), and
the hand-off session reads the SS view's SPEF before it writes the
constraints (commit 36fe65e). On extracted wires the flow's pick of both
corners, ``u_regs.g_port[2].u_done.g_segment[1].part_q[2]``, stood within
0.2 ps of the mean at SS and FF.

3. Sign-off's slower reading, and the margins
=============================================

With the pick on extracted wires, sign-off still read the first top's
port and link paths slower than the flow's extraction:

========================================  ============  ============
Figure at SS (layout a212b25e)            flow          sign-off
========================================  ============  ============
late arrival at the port reference        490.2 ps      504.8 ps
slice 3's clock pin, early                158.7 ps      162.2 ps
``axi3_rdata[58]`` to slice 3, setup      +3.5 ps       -7.1 ps
========================================  ============  ============

On the next layout sign-off read the descriptor
link's path from stage 0 to stage 1 of data bit 40, in the south strip, at
-6.5 ps where the flow read +13.2 ps; its data arrived 19 ps later there.
The cause of the difference, in extraction or in delay calculation, was not
found. The top's flow now times the core_clk data inputs 15 ps later than
their budgets (``port_input_margin``, left out of the hand-off
constraints), and its ECO and patch stages aim at 20 ps of setup (commit
e67670d).

The patch stage had three faults, met on the way: a database already within
margin stopped it (DRT-0002), a path that ends at an output port stopped it
(STA-2200), and near ties between endpoints ended its swaps early (commit
4cd17e3). It now works endpoint by endpoint, passes over an endpoint that
no swap helps, and holds port paths to their own margin of 0 ps, whose
budgets hold the input margin (commit fe56d0d).

4. Layouts
==========

The following table gives the first top's layouts in order, each judged by
sign-off's ``slack`` group (``signoff run --only slack``) or, for the
first, by a whole run stopped after its ``ir`` and ``slack`` groups.

==========  ==================================  ===========  =======================================
Final DEF   Change                              Flow setup   Sign-off
==========  ==================================  ===========  =======================================
fc36a7fe    clock cells join their port groups  +3.5 ps      ir passes (VDD 4.7 mV, VSS 7.0 mV);
                                                             hold -10.3 ps at FF (102 endpoints)
a212b25e    constraints read on parasitics      -0.9 ps      setup -7.1 ps at ``axi3_rdata[58]``
                                                             (21 endpoints), hold +2.1 ps
a5fc3d0b    inputs timed 15 ps late             -3.9 ps      setup -6.5 ps, descriptor link stage 1
                                                             (4 endpoints), hold +3.0 ps
not kept    ECO aims at 20 ps                   -4.0 ps      setup -7.2 ps, the same stage
                                                             (3 endpoints), hold +3.0 ps
a56e0e15    patch by endpoint, under 20 ps      +0.3 ps      setup -7.2 ps, the same stage
                                                             (3 endpoints), hold +1.8 ps
c9a63f83    port paths held to 0 ps in patch    -0.2 ps      PASS: setup +0.8 ps, hold +2.3 ps
==========  ==================================  ===========  =======================================

The flow's setup from the third layout on counts the 15 ps input margin.
In the fifth, the patch stage spent its 150 rounds on input paths under
20 ps and did not reach the descriptor link's stage paths; with port paths
held to 3 ps it made the same swaps, and that layout was not judged. In the
sixth it made 146 swaps, 61 of them on those stage paths; one ``BUFx3`` to
``BUFx12f`` took ``u_beat_pipe.g_stage[1].data_q[40]`` from +12.9 to
+66.4 ps in the flow.

The second top was laid out once on the sixth first top (final DEF
f1a158f8). Its ECO stage left +1.1 ps in the flow with the input margin
and the patch stage found no endpoint to help, and sign-off's ``slack``
group read setup +8.5 ps and hold +2.1 ps.

=========================  ==========  ==========  ==========  ==========
Level                      Setup SS    Hold FF     Hold SS     Final DEF
=========================  ==========  ==========  ==========  ==========
slice                      as R28      as R28      as R28      495154ec
clip                       as R25      as R25      as R25      d137f658
second clip                as R25      as R25      as R25      cfbfcd06
first top                  -0.2 ps     +1.9 ps     +7.7 ps     c9a63f83
second top                 +1.1 ps     +5.5 ps     +17.9 ps    f1a158f8
=========================  ==========  ==========  ==========  ==========

The tops' setup figures count the input margin. The first top has 28,985
cells after routing and the second 25,978.

5. Sign-off
===========

The runs were made with the command lines of ``make signoff``, one at a
time: the first top at 11 cores beside the second top's layout and the
first revision's idle power and scan checks (65 minutes), and the second
top at 12 cores beside the second revision's idle power and scan checks
and a CI run (75 minutes). The slice's run of record R29 and the clips' runs of record
R28 stand, since their final DEFs are unchanged. The following table gives
the runs (excerpts in ``runs/excerpts/r30/``).

==================  ==============================  =================================================
Run                 Verdict                         Figures
==================  ==============================  =================================================
first top           SIGNOFF OPEN: 28 passed;        setup +0.8 ps, hold +2.3 ps, IR drop 0.835% on
                    goals open (listed)             VDD and 1.004% on VSS, mutants 30 of 30 and
                                                    20 of 20, coverage 100% and 100%, DRC and LVS
                                                    pass
second top          SIGNOFF OPEN: 29 passed;        setup +8.5 ps, hold +2.1 ps, IR drop 0.655% on
                    goals open (listed)             VDD and 1.021% on VSS, mutants 30 of 30 and
                                                    20 of 20, coverage 100% and 100%, DRC and LVS
                                                    pass, frozen pins unchanged
==================  ==============================  =================================================

The first top's worst VDD drop is now 5.84 mV at ``clkbuf_2_0_0_core_clk``
(243.4, 2.4 um), in the south strip, and its worst VSS drop 7.03 mV at
slice 0's supply pin, where the partition's whole current enters::

    PASS  ir           2 of 2 items passed, 1399 s
            ir drop/VDD: 0.83471 % (at most 1.5), 5.84 mV at clkbuf_2_0_0_core_clk (243.378, 2.43)
            ir drop/VSS: 1.0039 % (at most 1.5), 7.03 mV at u_slice0 (117.945, 118.989)

A top is signed off only with its goals met, so the first top's run stays
OPEN on the listed throughput goals, as in record R25's release.

6. Project checks
=================

The project's checks ran on the layouts of section 4 with the command
lines of ``make check-all CHECK_STAGE=final CHECK_NETLIST=final.v``, each
target on its own. The following table gives the results.

=========================  ======================================  ======================================
Check                      First revision                          Second revision
=========================  ======================================  ======================================
flat timing                PASS: SS setup +2.2 ps, SS hold         PASS: SS setup +0.6 ps, SS hold
                           +8.8 ps, FF setup +119.4 ps, FF         +16.2 ps, FF setup +129.5 ps, FF
                           hold +3.0 ps                            hold +1.2 ps
clock tree                 PASS: insertion 548.7 ps, skew          PASS: insertion 554.9 ps, skew
                           85.5 ps at SS; 10 budgets over          94.5 ps at SS; 6 budgets over
idle power at SS           PASS: 10.4% (29.64 of 283.99 mW)        PASS: 10.2% (29.07 of 284.02 mW)
scan shift                 PASS, 40 chains                         PASS, 40 chains
pins unmoved, slice GDS    --                                      PASS: 6,958 pins, none moved
=========================  ======================================  ======================================

After routing, slices 0 and 1's clock pins in the first top read 211.6 and
213.9 ps at SS, where the tree stage's estimate had put every partition pin
within 8 ps of 191.9 ps and the other pins read 185.5 to 195.6 ps; in the
second top slice 2's pin reads 209.8 ps against 178.8 to 187.1 ps. The
cause was not found, and the budgets over are listed.

7. Not run and open
===================

- Why sign-off's timer reads the top's register tree and its long link
  wires slower than the flow's extraction (section 3). The margins stand in
  for the cause, and the first top's flow reads -0.2 ps of setup with its
  inputs timed 15 ps late, which is listed (``flow_setup_tce_top``).
- The plan's clock budgets (section 6): the slices' 333 to 337 ps from
  their pins against 320 ps, the late partition pins after routing, and
  the top's mean up to 40.7 ps from a slice's mean.
- The tops' throughput goals, their release runs, the top's grid above M7
  and its south clock pin (record R28), listed as before.
- The slice's and clips' hand-off folders, which the hand-off change of
  section 2 rewrites, were written again after the runs; their layouts are
  unchanged.
