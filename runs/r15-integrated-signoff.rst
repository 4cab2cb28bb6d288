.. ==========================================================================
.. r15-integrated-signoff.rst -- integrated build and whole sign-off runs
.. ==========================================================================

===============================================
R15 Integrated build and whole sign-off runs
===============================================

Commit 9ce3b87 joined the partitions' hold window and ECO stage (record
R12), the top's split clock trunk (record R13), the joined merge step of
the slice (record R14) and the testbench's root-gate check. Every level was
built from synthesis with it, four threads a run, and taken through the
whole sign-off run, the hand-off views and the project's own checks.
Commit 1cfbee1 then changed the ECO stage, and the slice and the top were
built again with it in a separate checkout of that commit.

1. Flow
=======

The routed figures of the flow are given in the following table, in ps.
A blank ECO column means that the ECO stage found the level within its
limits and margins and passed it on unchanged.

=====  =======  ======================  =====================  ==================
Level  Commit   Routed setup, hold SS   After the ECO stage    ECO changed cells
                / FF
=====  =======  ======================  =====================  ==================
slice  9ce3b87  +13.4, +9.1 / +3.0
clip   9ce3b87  +9.9, +13.9 / +5.8
top    9ce3b87  -37.1, +6.2 / -10.3     -22.5, +1.0 / -15.3    7,247
slice  1cfbee1  +13.4, +9.1 / +3.0      +13.4, +13.5 / +3.8    1,633
clip   1cfbee1  as at 9ce3b87, byte for byte (same DEF and GDS)
top    1cfbee1  -96.2, +31.2 / -0.1     -38.7, +31.1 / +1.3    7,293
=====  =======  ======================  =====================  ==================

No level has a global-route overflow or a router violation. The top's
figures move by tens of picoseconds with small changes of the partitions'
views, as record R13 found, because the repair on the global routes pads
and sizes differently.

2. Slew after detailed routing
==============================

The whole run of the slice on commit 9ce3b87 failed its electrical check
on three data pins of the response buffer:

::

   fail slew/func/SS: 3 pins over; worst u_resp.slot_q[0][824]$_DFFE_PP_/D
        0.3271 ns (at most 0.32), u_resp.slot_q[1][824]$_DFFE_PP_/D 0.327 ns

The flow's own report of the routed slice showed them too, at 0.353 ns,
but its ECO stage ran only where setup or hold was short. From commit
1cfbee1 the stage also runs where a slew or capacitance limit is broken,
and repairs those first, with the route stage's margin of 10%. The run of
9ce3b87 was stopped after its bench check, so that the whole runs of
1cfbee1 could have the machine's memory.

3. Sign-off
===========

The whole runs and their verdicts are given in the following table. The
verdict lines are kept in ``excerpts/``.

=====  =======  ================================================================
Level  Commit   Verdict
=====  =======  ================================================================
clip   9ce3b87  SIGNOFF PASS, 27 checks passed, mutants 29 of 30 with three
                equivalent (``excerpts/tce_clip.txt``)
slice  9ce3b87  stopped after 14 checks, 13 passed; electrical failed (section 2)
top    9ce3b87  stopped by the machine's memory limit after 8 checks passed
                (three whole runs at once)
slice  1cfbee1  SIGNOFF PASS, 27 checks passed, mutants 26 of 30 (bar 26)
                (``excerpts/tce_slice.txt``)
top    1cfbee1  SIGNOFF FAIL, 25 checks passed; ir and drc failed, slack and
                goals open (``excerpts/tce_top.txt``)
=====  =======  ================================================================

The top's first whole run on 1cfbee1 was also stopped by the memory limit,
after 16 checks, while the slice's ran beside it. It was made again alone
with 12 cores, in a checkout of commit 332cb9f, whose changes since 1cfbee1
are records and the pending list, and took 31 minutes. Its misses are these:

::

   fail setup/func/SS: -0.038468 ns (at least 0), flit0_ready to
        u_slice0/flit_ready; 419 of 9277 endpoints miss
   fail drop/VDD: 5.7037 % (at most 1.5), 39.9 mV at u_slice0 (117.945, 119.373)
   fail drop/VSS: 4.8924 % (at most 1.5), 34.2 mV at u_slice0 (117.945, 118.989)
   fail rule/V6.S.1-2-3: 47523 of 'Min. spacing between V6 : 45nm'
   fail bench_port_gbps: 755.6 (at least 800)

Hold, min_period, lvs, mutants, clocks and electrical passed at the top,
so the pending rows of hold and min_period were removed. The setup miss is
that of the slices' port budgets (timing budgets, section 3.1). The IR drop
is read at one node in the middle of each slice, which record R13 read at
0.69997 V and this run at 0.660 V, with the same count of grid vias between
M6 and M7 and the same pin shapes in the slice's abstract; the cause was
not found. The V6 markers lie in the top grid's via arrays, where the
connections from M6 to M7 need a cut pitch of 0.078 um. The IR drop, the
V6 rule and the setup miss stand in ``signoff/pending`` with their figures.

4. Project checks
=================

The project's own checks ran on the final netlists with their extracted
hand-off parasitics (``CHECK_STAGE=final CHECK_NETLIST=final.v``). Flat
timing and the clock tree script ran on the build of 1cfbee1, the others on
that of 9ce3b87, whose netlists differ only by the slice's ECO cells and the
top's repair. The results are given in the following table.

================  ==========================================================  ===========  =======
Check             Result                                                      Limit        Verdict
================  ==========================================================  ===========  =======
flat timing       SS setup -39.6 ps (525 endpoints, port paths of the top),   0            miss
                  SS hold +8.7 ps, FF setup +95.5 ps, FF hold +1.8 ps
clock tree        SS insertion 650.7 ps, skew 65.5 ps; FF insertion           650, 120 ps  miss
                  449.5 ps, skew 51.0 ps
idle power        52.7 mW of standard cells idle, 14.6% of full load          15%          pass
scan shift        all 40 chains shift their length exactly                    every chain  pass
SLVT share        slice 22.49%, clip 20.50%, top 20.23% of cells              32%          pass
four-state reset  ``RESET X PASS``                                            no X         pass
================  ==========================================================  ===========  =======

The clock tree script also reports the division of the budgets. At SS the
top reaches the partition pins in 329.5 to 345.7 ps against its share of
280 ps, the pins lie within 16.2 ps of each other, and the slices' port
registers lie 26.1 ps from their mean, against 25 ps. Sign-off's own clock
check passed at every level. On the build of 9ce3b87 the same script read
an insertion delay of 660.9 ps, so the 0.7 ps by which 1cfbee1 misses is
within what a rebuild moves.

5. Clock trunk width
====================

The plan asks for a double-width M6 trunk. The kit's table of M6 widths
allows 32 nm, 160 nm, 288 nm, 416 nm and 544 nm, so a double width of
64 nm cannot be drawn, and the router laid the trunk at 32 nm (record R13).
A rule with a width of 160 nm on M6 alone was tried in a scratch checkout:
the rule command refused the per-layer width, the trunk kept the least
width, and the routed figures did not change. The trunk therefore keeps
double spacing at the least width, and the item stays open.

6. Not checked
==============

The top's whole runs on 9ce3b87 and the first on 1cfbee1 did not finish.
The drc check ran on a sample of windows (428 of 2,136 at the top). The
idle power, scan shift and SLVT figures come from the build of 9ce3b87. The
second revision was not started.
