.. ==========================================================================
.. r27-flat-reference.rst -- flat timing's reference and the top's survivors
.. ==========================================================================

===================================================
R27 Flat timing's reference and the top's survivors
===================================================

Record R25 left flat timing failing at both revisions while every level's
own sign-off passed its timing. This record traces the flat misses to
three faults of the flat check, none of the design, corrects the check,
and answers the surviving mutants of the top and the slice. It also
records a rebuild of both revisions from an empty build folder and a whole
sign-off that ran out of memory. The layouts are those of record R25, and
no layout was changed.

1. Flat timing
==============

The flat check reads every level's routed netlist and hand-off SPEF, and
the top's constraints, in one timer session. In R25 it read -13.2 ps at SS
on 4 endpoints in the first revision and -19.7 ps on 6 in the second. The
misses fall into two kinds.

1.1 Port paths of the top
-------------------------

The top's outputs ``cpl_data[9]`` and ``cpl_data[2]`` (first revision) and
``desc_ready[1]``, ``cpl_data[16]`` and the register
``u_desc_link.spent_q[3]`` (second) are port paths. The timing budgets,
section 1, count port delays from the mean clock arrival at the level's own
registers. The top's constraints find that register in the session that
reads them, and in the flat session that is the register nearest the mean
of all 113,018 registers, a slice register (``u_slice3/u_resp.rdata_q[409]``
at 394.2 ps early at SS). The top's own sessions, its sign-off and its
hand-off constraints take the register nearest the mean of the top's 2,169
(``u_desc_link.u_beat_pipe.g_stage[0].u_stage.data_q[118]`` in the first
revision's hand-off constraints). From the check's first run the flat view
thus timed the top's ports against another reference than the one that the
specification defines. After the tree the check now reads the top's
hand-off constraints, whose port delays name the register that the top's
own session chose (commit 932c96d). Those are written in a session at SS,
so at FF the flat view keeps the register chosen at SS, where sign-off
chooses one at each corner alone. Before the tree, where the clocks are
ideal, the check reads the source constraints as before.

1.2 Walk-setup registers of the clip
------------------------------------

The clip's ``g_port[0].u_setup.delta2_q[56]``, ``delta3_q[56]`` and
``delta4_q[56]`` missed by up to 1.9 ps (first revision) and 3.8 ps
(second). The clip's sign-off reads +38.2 ps at ``delta4_q[56]``. The same
path was timed alone in the clip, from its netlist and hand-off SPEF, in
the check's timer and in the open timer (``sta``):

=========================================================  ==========
Session                                                    Slack, SS
=========================================================  ==========
flat check, hand-off SPEF                                  -1.9 ps
check's timer, clip alone, hand-off SPEF                   +5.6 ps
open timer, clip alone, hand-off SPEF                      +34.0 ps
open timer, clip alone, sign-off's SPEF                    +38.2 ps
sign-off                                                   +38.2 ps
=========================================================  ==========

The path ends in a chain of four ``MAJx2`` carry gates. The check's timer
takes the inputs of a gate that carry one signal as switching together, by
default, and adds 7 to 9 ps at each such gate where their arrival windows
meet (``_103957_``: 38.1 ps in the flat view against 30.5 ps in the open
timer, for the same input slew and load). The windows meet more often in the
flat view, where the clip's clock comes through the top's trunk, hence the
further 7.5 ps between the flat view and the clip alone. Sign-off's timer
times such inputs one at a time. The checks now give their timer that
setting from ``tools/hooks/checks/timer.tcl`` and stop when the folder of
the timer's settings is missing (commits 10b1e1b and e22726b). The flow
keeps the default, so its repairs are more cautious on such gates than
sign-off needs. The remaining 4.2 ps between the open timer's two runs is
the difference between the flow's extraction and sign-off's.

1.3 Derates of the macros
-------------------------

Reading the flat session's constraints showed that it took the top's 5%
derates on every cell, where the partitions' own constraints derate their
typical-only SRAMs by 10%. The flat load now sets 10% on those macros and
stops on a macro name that matches no library cell (commit fb6eb94). No
macro path lies near its limit, so the figures did not move.

1.4 Figures
-----------

Each step was run on the build of record R25. The last row is the check
as committed at 932c96d, run by ``make check-all`` and ``make rev2-checks``.

==========================================  ====================  ====================
Flat check                                  First revision, SS    Second revision, SS
==========================================  ====================  ====================
as in R25                                   -13.2 ps (4 ends)     -19.7 ps (6 ends)
with the macros' derates                    -13.2 ps (4 ends)     -19.7 ps (6 ends)
and the timer's settings                    -13.2 ps (2 ends)     -19.7 ps (3 ends)
and the hand-off constraints (932c96d)      +8.2 ps               -0.2 ps (1 end)
==========================================  ====================  ====================

Hold at SS stays at +13.4 ps in both revisions, and at FF setup reads
+125.7 and +123.2 ps and hold +3.8 ps in both. The first revision's check
passes::

    ok   ss setup WNS (TNS 0.0 ps, 0 endpoints)                           8.2 ps   limit 0 ps or more
    ok   ff hold WNS (TNS 0.0 ps, 0 endpoints)                            3.8 ps   limit 0 ps or more
    check_flat_timing PASS

The second revision's misses by 0.2 ps at ``u_desc_link.spent_q[3]``, from
``desc_port[0]`` through three hold buffers, as the flow's own extraction of
that top reads it (``final_summary``: -0.2 ps). Sign-off reads +10.7 ps at
that endpoint with its own extraction::

    MISS ss setup WNS (TNS -0.2 ps, 1 endpoints)                         -0.2 ps   limit 0 ps or more
    check_flat_timing FAIL (1 missed)

The check failed as it should on a macro name that matches no library cell
(``fakeram7_64x999``: the timer stopped, and the check read ``ERROR cannot
check``) and on a missing folder of the timer's settings (``no folder
tools/hooks/none of the timer's settings``). The clock tree check gives the
same report as in R25 with the new settings and constraints.

2. Surviving mutants of the top and the slice
=============================================

Record R26 answered the clip's survivors. The following table gives the
answers to those of the top and the slice in R25.

=======  ==========  =================================================  ============================================
Mutant   Level       Change                                             Answer
=======  ==========  =================================================  ============================================
30       both tops   ``u_reset.hold_q[2]`` stuck at 1                   ``+test=core_reset``: held completions
94       second top  ``u_slice1.u_prep`` loads ``count_span_q`` in      probe bench at the second revision's top,
                     every cycle                                        ``+test=stall``: staging space returned
17       slice       the dispatch's term left out of the root gate's    none, no output can differ
                     wake
97       slice       ``issue_valid_q`` left out of read-out's busy      none, no output can differ
=======  ==========  =================================================  ============================================

With mutant 30 the top's own port units leave reset 1 cycle after the
partitions' ``rst_n`` rises instead of 4. The completion link then sends its
4 first credits early, and a credit that reaches a slice still in its
reset hold is lost, since the slice's credit count is held at 0. The new
section of ``+test=core_reset`` holds the completion port and gives each
port in turn 16 one-flit descriptors. The partition links document,
section 4, gives every source the same 4 credits, so every port must
finish the same number of descriptors. The RTL finishes 10 on each port,
and the mutant 8, 9, 9 and 10.

With mutant 94 an entry that waits in the count stage leaves with the next
entry's span, so the unused space that it returns to the read planner is
wrong. The second revision's top had no probe bench, because its
configuration was written before the probes, and it now has the first
revision's. The new section of ``+test=stall`` holds every output and
counts the reads that each port issues into held staging, straight after
reset and again at the end of the test. The port slice document, section
1, returns staging space in full, so the counts must agree. The RTL issues
248 on every port both times, and the mutant 384 on port 1. Both checks
were seen to fail on copies of the RTL with the mutant applied.

Mutants 17 and 97 never change the wake. The read planner's busy flag
includes its staging count being below full. Every entry reserves at least
one byte, whose return reaches the count at least 2 cycles after the entry
leaves dispatch, and a line read returns its 64 bytes only by a release
that reaches the count 2 cycles later. So in every cycle where the dispatch
term or ``issue_valid_q`` is 1, the planner's term is 1 too. The argument
rests on the staging count being exact, which the probes' quiet-spell check
supports: the count returns to full at every idle spell of the runs.

3. Rebuild and whole sign-off
=============================

Both revisions were built with ``make -j3 signoff`` at commit b845729 in a
fresh clone with an empty build folder. The hand-off views of both were
complete after 21.5 minutes, and every final DEF is byte-identical to those
of record R25 (slice fd256e1d..., clip d137f658..., top 79d0a262..., second
clip cfbfcd06..., second top be504e33...). The GDS files differ from R25's
only in their time stamps: every other record of the slice, clip and top
GDS is the same.

The sign-off runs then started with the slice at 8 cores beside the clip
at 6, while testbench runs of sign-off's function groups ran beside them.
Thirteen minutes in, the kernel stopped the slice's run for memory::

    Out of memory: Killed process 19162 (python3) total-vm:13929492kB, anon-rss:9024704kB

The whole run was stopped. ``make signoff`` now keeps the partitions at 6
and 4 cores, as in R25, and runs the tops one at a time (commit 55e5896).
The second clip's run still follows the first clip's beside the slice's,
which takes its 43 minutes out of the sequence. A whole ``make signoff``
then takes about 5.5 hours of runs, which did not fit beside this record's
other work, so the sign-off runs of record R25 stand for these layouts.

4. Runs
=======

The testbench runs below were made at commit 64154a8, where the tests of
records R26 and R27 are merged, each with its own output folder.

Each configuration ran ``--only bench,coverage,mutants,gatesim -j 4``. The
second revision's took the variables that ``make signoff`` passes, on the
build of record R25. The following table gives the results.

=============  ===============  ========  ========  ========  ===============  ===============  ===============
Configuration  Verdict          Bench     Coverage  Gatesim   All              Control          Own bench alone
=============  ===============  ========  ========  ========  ===============  ===============  ===============
tce_slice      SIGNOFF PARTIAL  15 of 15  100%      24 of 24  29 of 30, 96.7%  19 of 20, 95%    86.7%, 90.0%
tce_clip       SIGNOFF PARTIAL  15 of 15  100%      24 of 24  30 of 30, 100%   18 of 20, 90%    96.7%, 80.0%
tce_top        SIGNOFF PARTIAL  16 of 16  100%      24 of 24  30 of 30, 100%   20 of 20, 100%   100%, 100%
tce_clip_rev2  SIGNOFF PARTIAL  15 of 15  100%      24 of 24  30 of 30, 100%   18 of 20, 90%    as first
tce_top_rev2   SIGNOFF PARTIAL  16 of 16  100%      24 of 24  30 of 30, 100%   20 of 20, 100%   as first
=============  ===============  ========  ========  ========  ===============  ===============  ===============

The survivors are the slice's 17 and 97 and the clip's 96 and 108, at both
clips, which change no output. The tops have none. Sign-off's
``rtl_simulation_s`` reads 13.6 to 17.2 s against its 40 s, and ``make
bench`` runs the 12 runs in 15.9 s. Gate-level simulation of the new test
sections passed at every level from sign-off's random and all-ones
power-ups. The flat, clock tree, scan shift and idle power checks of both
revisions ran by ``make check-all`` at commit 932c96d, with figures as in
section 1 and record R25 (idle power 14.2% and 14.3%, scan shift on all 40
chains). Excerpts are in ``runs/excerpts/r27/``.

5. CI
=====

``.ci/run`` ran from an empty HOME in a fresh clone of commit 1e2f0c2, with
nothing else on the machine, and passed in 1583 s (26.4 minutes), against
the aim of 30. The function groups of the three levels and the flow ran
side by side for 857 s, the equivalence proofs took 55 s, building the
typical views and the three early runs one after the other 642 s (the
slice's 309 s, the clip's 200 s and the top's 107 s), and the floorplan
checks 20 s. With the early runs side by side (commit a6715a7) a second
clean run took 1588 s, the early runs 635 s together, so that change was
reverted.

6. Not run and open
===================

No whole sign-off was made at the commits of this record, and no
``make signoff`` from a clean checkout. The layouts are unchanged, and
their sign-off is that of record R25. The second revision's flat timing misses by
0.2 ps on the flow's extraction, and the plan's clock budgets stay over as
in R25. The slice's own bench alone catches 26 of the 30 mutants of its
draw, exactly the bar, because four mutants that hold a root gate open are
caught only by the probe bench, which does not count at a release. The
staging check of ``+test=stall`` moves in steps of about one 128-byte
entry, so it would miss a leak of a few bytes.
