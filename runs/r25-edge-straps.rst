.. ==========================================================================
.. r25-edge-straps.rst -- supply drop at row ends and the closing runs
.. ==========================================================================

=======================================
R25 Edge straps and closing runs
=======================================

Record R24 left the second revision's top failing its static IR drop
check at a clock buffer of the west region. This record traces the drop
to the rails of rows that end on a partition's edge, adds a pair of M7
straps at each such end in both tops, mends the one hold endpoint that the
rebuilt second top then missed, and gives the whole sign-off of both
revisions.

1. Cause
========

Sign-off's drop check was run again on the layout of record R24 alone
(``--only ir``, own ``--out``, with the partitions' powers of their R24
runs given as ``macro_mw`` in a copy of the configuration outside the
repository, because their new runs had not ended). It gave the same
figures as R24::

    Worstcase IR drop: 1.07e-02 V
    Percentage drop  : 1.52 %

Only 24 cell pins lay over 1.2% of drop, all between x = 20 and 30 um
and y = 90 and 100 um, on the row at y = 93.69 um that ends at x =
28.944 um, 1 um short of slice 0. The drop along that row's VDD rail,
read from ``ir/VDD.voltage.csv``, rises from 3.7 mV at the last M7 VDD
strap (x = 23.904 um) to 10.7 mV at the row's end, under a run of seven
clock cells (``clkbuf_leaf_*``, ``clockgate$_20``, ``clkbuf_7_0_0_core_clk``).
Two thirds of the drop is thus in the 18 nm M1 and M2 rails, which that
end feeds from the west alone.

Every row region of the top ends so on a partition's west edge. The
following table gives the distance from the last M7 strap of each net to
the rows' east end, the same in both revisions.

====================  ==========  =============  =============
Region                Rows end    VDD (um)       VSS (um)
====================  ==========  =============  =============
west region           28.944      5.0            6.1
channel 1             212.652     5.1            2.8
channel 2             396.414     5.3            2.9
channel 3             580.176     5.5            2.6
channel before clip   766.206     7.9            3.8
====================  ==========  =============  =============

The hold trim of record R24 changed the second top's placement and tree,
and put the clock cells at the worst of these ends. The first top read
0.89% and 1.06% on its R24 layout in the same kind of run.

2. Fix
======

The power grid now stands a VSS and a VDD strap on M7 (0.544 um wide,
0.56 um apart, the regular pair's rule) just inside each row end at a
partition's west edge: 0.1 um from the end, or 2 um before the clip, whose
626 signal pins on M4 face the last channel (``grid_edge_pairs`` in the
top's settings). The stage stops if such a pair comes within 0.3 um of
another strap. The partitions set nothing, and their grids are
byte-identical. With the pairs added to the R24 layout of the second top
(its placement and wires kept, the grid alone redrawn, outside the flow)
the drop check gave 1.14% on VDD and 1.11% on VSS, and the rebuilt tops
give the figures of section 4.

3. Hold mend
============

The second top, rebuilt with the new grid, came out of its ECO stage at
-0.3 ps of setup and -3.1 ps of hold at FF in the flow, and sign-off's
slack group read hold 6.8 ps short on one endpoint::

    fail hold/func/FF: -0.006788 ns (at least 0), desc_valid to u_desc_link.middle_q[2]$_DFF_P_/D; 1 of 9270 endpoints miss

The register is clocked 43 ps after the top's mean at FF, through a
second leaf buffer, while the early ``spent_q`` registers share
``desc_valid``'s fan-in with 4 ps of setup, so hold repair stopped short
(RSZ-0064). The ECO stage now gives each endpoint still under
``eco_mend_hold_below`` (10 ps at the tops, off in the partitions) a
``BUFx2`` (RVT) on its own pin, up to three, as long as that pin keeps the
8 ps setup margin. It put one cell on ``middle_q[2]`` and left the other
six short endpoints, whose setup would not keep the margin. The first top
had none and is unchanged by the step (same final DEF, 79d0a262...).
The flow's own extraction still reads the second top at -0.2 ps of setup
at SS (``desc_port[0]`` to ``u_desc_link.spent_q[3]``) and +3.0 ps of hold
at FF, where sign-off reads +9.8 and +1.3 ps. CI gates the flow's slack of
the first revision's levels only, so that figure is not judged there.

4. Closing runs
===============

The build was made at commit 7ad6bbd with an empty build folder by
``make -j3 handoff rev2-handoff``, and the partitions' whole runs started
on it with the command lines of ``make signoff``. The two fixes then came
in commits 2cd8bf2 and fa5ece4, and the same build folder was brought up
to date by make, which redid every stage whose inputs had changed: the
partitions' layouts came out byte-identical (final DEFs fd256e1d...,
d137f658..., cfbfcd06...), and the tops' final DEFs are 79d0a262...
(first) and be504e33... (second). The tops were then run. The first run
of the second top, side by side with the first top and the scan check,
was stopped by the kernel for memory. A second run, beside the first top's
drc group, read the drop at 0.69% and 1.03%, and its ir group failed
because the pending row of R24 had nothing left to hold open::

    fail pending/drop/*: nothing fails under the pending row tce_top_rev2:ir:drop/*: remove the row

That run was stopped, the row removed (commit ee15e9d) and the top run
again.

===================  ============  ==================================================  ===========
Run                  Flags         Verdict                                             Commit
===================  ============  ==================================================  ===========
tce_slice            ``--record``  SIGNOFF PASS, 28 passed                             7ad6bbd
tce_clip             ``--record``  SIGNOFF PASS, 28 passed                             7ad6bbd
tce_clip_rev2        ``--record``  SIGNOFF PASS, 29 passed                             7ad6bbd
tce_top              ``--record``  SIGNOFF OPEN, 28 passed, open: goals                fa5ece4
tce_top_rev2         ``--record``  SIGNOFF OPEN, 29 passed, open: goals                ee15e9d
===================  ============  ==================================================  ===========

The figures of the recording runs are given in the following table,
with the tops' drop from their ir groups.

===============  ===========  ===========  ===========  ==============  ==================
Level            Setup, SS    Hold         Power        Cell area       Drop, VDD / VSS
===============  ===========  ===========  ===========  ==============  ==================
slice            +13.4 ps     +3.0 ps      177.7 mW     15,178 um²      passes     
clip             +11.9 ps     +4.8 ps      44.7 mW      11,168 um²      passes     
top              +10.7 ps     +3.5 ps      768.0 mW     2,627 um²       0.85% / 1.02%
clip, second     +19.4 ps     +2.5 ps      44.8 mW      11,319 um²      passes     
top, second      +9.8 ps      +1.3 ps      768.5 mW     2,720 um²       0.69% / 1.03%
===============  ===========  ===========  ===========  ==============  ==================

The following table gives the tops before and after, from the sign-off
runs of record R24 and of this record.

=====================================  ===============  ===============  ===============  ===============
Item                                   First, R24       First, R25       Second, R24      Second, R25
=====================================  ===============  ===============  ===============  ===============
IR drop, VDD / VSS                     0.89% / 1.06%    0.85% / 1.02%    1.52% / 1.60%    0.69% / 1.03%
setup at SS                            +8.2 ps          +10.7 ps         +11.5 ps         +9.8 ps
hold                                   +0.6 ps          +3.5 ps          +6.9 ps          +1.3 ps
verdict                                OPEN (goals)     OPEN (goals)     FAIL (ir)        OPEN (goals)
flat timing, setup at SS               -9.7 ps          -13.2 ps         -23.2 ps (R22)   -19.7 ps
=====================================  ===============  ===============  ===============  ===============

The first revision's drop before was read on its R24 layout in a run of
the ir group alone. The first top gained 2.5 ps of setup and 2.9 ps of
hold with the new grid, which moved its placement. Its counted cells are
23,912 non-filler instances (5,736 hold buffers), and the second top's
25,275 (5,924 hold buffers), up from 24,488, counted from the final DEFs.

5. Project checks
=================

The project's checks ran on the same build beside the tops' runs. The
first revision's read::

    MISS ss setup WNS (TNS -17.3 ps, 4 endpoints)                       -13.2 ps   limit 0 ps or more
    ok   ff hold WNS (TNS 0.0 ps, 0 endpoints)                            3.8 ps   limit 0 ps or more
    check_flat_timing FAIL (1 missed)
    ok   ss insertion delay, all 113018 registers                       498.4 ps   limit 650 ps
    over ss top's mean (2169) from u_slice1's mean                       25.2 ps   budget 20 ps
    check_clock_tree PASS, 6 over budget
    check_scan_shift PASS
    check_pins_unmoved PASS
    check_floorplan PASS

First revision's flat timing fails on 4 endpoints: the outputs
``cpl_data[9]`` (-13.2 ps) and ``cpl_data[2]`` (-1.4 ps), launched by the
top's ``u_cpl_link.record_q`` through an ``INVx1`` (LVT) with 99 ps of
slew, and two registers of the clip's walk setup (-1.9 and -0.8 ps). The
flat view counts the output budget from slice 3's register nearest the
mean of all registers, clocked 394 ps after the edge early at SS, and the
top's sign-off from its own registers, which pass with +10.7 ps. The
second revision reads::

    MISS ss setup WNS (TNS -28.5 ps, 6 endpoints)                       -19.7 ps   limit 0 ps or more
    ok   ff hold WNS (TNS 0.0 ps, 0 endpoints)                            1.3 ps   limit 0 ps or more
    over ss top's mean (2169) from u_slice2's mean                       21.7 ps   budget 20 ps
    check_clock_tree PASS, 6 over budget
    check_scan_shift PASS

Its flat timing improved from -23.2 ps on 264 endpoints (record R22) to
-19.7 ps on 6, worst on the output ``desc_ready[1]``, and the top's mean
now stands within 21.7 ps of every partition's at SS (42.7 ps in R22).

The idle power script first ran for both revisions beside the tops' runs,
and could not judge either, because its simulator build timed out::

    ERROR cannot check: Unreadable: verilator timed out after 1800 s, see build/revision2/checks/idle_power/build.log
    check_idle_power FAIL (1 missed)

Run again, the first revision beside the second top's drc group and the
second revision alone, its build took 253 and 347 s, and the check passes
for both. The first revision reads::

    full standard cells 349.23 mW (sequential 138.18, combinational 128.45, clock 82.60), macros 226.94 mW (left out)
    idle standard cells 49.73 mW (sequential 4.59, combinational 38.46, clock 6.68), macros 5.67 mW (left out)
    ok   idle standard-cell power, share of full load                     14.2 %   limit 15 %
    check_idle_power PASS

It read 15.1% in record R17 (53.03 of 350.39 mW), before the hold trim of
record R24 took out buffers that toggle in the idle window.
The second revision reads 14.3% (49.98 of 349.80 mW), against 14.5% in
record R22.

6. What was not run
===================

The closing runs were not one ``make signoff`` call from a clean checkout.
The build was made clean at commit 7ad6bbd and brought up to date by make
at fa5ece4, the partitions' runs were made on the layouts of 7ad6bbd,
which fa5ece4 rebuilds byte for byte, and the tops' runs used the command
lines of the target. The drop of the second top with edge straps on its
R24 placement (section 2) was read on a grid redrawn outside the flow, and
stands only as the what-if that led to the fix. The tops were not run
against the release bars, under which a top fails while its goals are
open. CI (``.ci/run``) was not run on these commits.
