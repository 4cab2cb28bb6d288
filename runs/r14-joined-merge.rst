.. ==========================================================================
.. r14-joined-merge.rst -- joined merge steps and the planner's slot start
.. ==========================================================================

=====================================================
R14 Joined merge steps and the planner's slot start
=====================================================

``+test=boundary`` failed on ``joined64_gbps``, contiguous sector-aligned
64-byte rows that start 32 bytes into a window, in 1 KB descriptors on all
four ports (record R07)::

    BENCH FAIL: cycle 8264 (5289.60 ns): joined64_gbps: 752.0 Gb/s, under the 800 Gb/s claimed for its workload

The rate is 16/17 of line rate. Each descriptor has a first window of three
sectors and a last window of one, so at two sectors a cycle the merge spent
17 steps on its 16 lines, with slot 1 empty in the step of the last sector.
The read planner was found to limit the same traffic as well. The row queue
of the slice held six or seven rows throughout, but the planner refused a row
once in every 33 cycles: the slot of descriptor n + 2 could only be set up
after the last row of descriptor n had left the generator, and its first
row then waited one cycle more for the open flag. Descriptors of 16 rows
therefore took 33 row cycles a pair.

Two changes followed, one for each limit.

* Commit d6b17ca lets a row enter the planner's pipeline in the last cycle
  of its slot's setup. The constants written at that edge are first read a
  cycle after the move (port slice, section 1).
* Commit b89fc3e lets a descriptor's last step, when it holds one sector and
  no fill, also take the next descriptor's first sector from the beat after
  the head of the response buffer, placed at the start of the next line
  (port slice, section 4). The entry intake registers the first sector, its
  mask and count, and the group sums of the rest, so the dispatch decides
  from registers and selects slot 1's data by the current entry's own
  slots.

Each change alone leaves the figure short, as the following table gives.
The runs are of the testbench in Verilator (``make bench``).

==========================================  ===============  ==============
RTL                                         joined64_gbps    port_gbps
==========================================  ===============  ==============
ed2ecc9, before                             752.0            762.8
d6b17ca, planner change alone               752.0            755.6
b89fc3e with the planner of ed2ecc9         776.0            not run
b89fc3e, both changes                       800.0            755.6
==========================================  ===============  ==============

With the join alone one join in four failed because the next descriptor's
beat had not yet arrived, which was the planner's gap seen from the merge.
``port_gbps`` is the slowest port over 2,000 cycles of varied descriptors and
moves with the timing of the traffic. Over seeds 1 to 6 (``+seed=N``) it lay
between 758.4 and 763.2 Gb/s on ed2ecc9 and between 755.6 and 764.4 Gb/s on
b89fc3e, so no change of the mean was found. The other figures did not move:
``offset64_gbps``, ``stall_gbps`` and ``desc1k_gbps`` 800.0, ``rows80_gbps``
780.8, ``clipped_gbps`` 392.8 and ``strided_gbps`` 496.0 Gb/s.

Note that ``desc1k_gbps`` met 800 Gb/s before the planner change although it
runs descriptors of the same 16 rows, because it is measured 50 cycles after
a backlog of held flits, which hid the planner's gap.

Sign-off's mutant run at the top then left alive an inverted bit of sector 2
in the beat after the head, which only a joined step reads. Commit 79e14fc
adds to ``+test=boundary`` descriptors whose last window holds one or three
sectors and whose successors start at sector 0, 1 or 2, with the read data
held and then let go so that beats queue at the merge. The mutant still
survived, because every descriptor of the test read two windows and the
joined beat stood at the same place of the three-beat buffer each time.
Commit 4cb0755 lets every fourth descriptor read one window more. Copies of
the RTL with the bit inverted in slice 3, at either place that the mutant
can take, fail the run. The four-state reset check (``make reset-x``)
passes on the new RTL.

1. Size and placed timing
=========================

The slice was synthesized and placed (``make tce_slice-place``, 4 threads)
on commit ed2ecc9 and on commit b89fc3e. The results are compared in the
following table. Slacks are at SS with estimated parasitics after legal
placement. The worst slack of a unit is over the paths that start or end
in it, read from each placed database with the same constraints.

=========================================  ============  ============
Item                                       ed2ecc9       b89fc3e
=========================================  ============  ============
synthesized cells                          62,194        64,562
synthesized registers                      23,726        23,802
placed area (um²)                          25,523        25,803
WNS (ps)                                   -15.4         -11.8
TNS (ps)                                   -39.8         -19.6
worst register to register (ps)            -15.4         +3.1
hold at SS before the clock tree (ps)      +10.4         +0.3
``u_dispatch``, worst path (ps)            -15.4         +4.2
``u_dispatch.step_slot_base`` (ps)         +12.3         +4.2
``u_prep`` output registers (ps)           +43.0         +13.5
``u_row_rx.row_count`` (ps)                +48.5         +32.9
``u_dispatch.step_join`` (ps)                            +195.2
``u_dispatch.low_q`` (ps)                                +66.7
=========================================  ============  ============

The worst path before was ``u_dispatch.release_bytes`` to
``u_plan.staging_change``, logic that neither commit touched, and after it
the worst paths end at the output ports ``scan_out[5]`` (-11.8 ps), ``scan_out[6]``
and ``scan_out[2]``. The new logic costs about 8 ps on the slot base of the
step register, where slot 1 now has a second source, and 30 ps on the entry
intake's output registers, where the first sector's base is counted. Both
stay positive. The join decision reaches only registers with more than
60 ps to spare. The slice grows by 2,368 cells (3.8%). Synthesis flattens
the slice, so the growth was not split by unit.

2. Routed timing
================

Both builds were then taken through the clock tree and routing (``make
tce_slice-route``, 4 threads). The build of commit ed2ecc9 repeats the
figures of record R04 exactly. The results are compared in the following
table, at SS with extracted parasitics, hold also at FF.

=========================================  ==============  ==============
Item                                       ed2ecc9         b89fc3e
=========================================  ==============  ==============
WNS (ps)                                   -28.8           -13.9
TNS (ps)                                   -1,551.5        -194.0
worst register to register (ps)            -7.4            +3.6
``u_dispatch.step_slot_base`` (ps)         -7.4            +8.0
hold at SS / FF (ps)                       -43.4 / -39.0   -69.8 / -50.7
overflow, router violations, open nets     0, 0, 0         0, 0, 0
=========================================  ==============  ==============

The worst setup paths after the change run from the row link inputs
(``row_addr[26]`` -13.9 ps) and ``cpl_credit`` into their input registers.
The register path that was worst before, into the slot base of the step
register, now has +8.0 ps, so the second source of slot 1 did not make it
worse in this layout. Hold is worst on ``scan_in[4]`` into a scan input of
the planner, 26 ps worse than before, on the same port budgets whose window
is listed in ``signoff/pending``. The scan chains are stitched by location,
so their order differs between the two layouts.

On the routed build of commit b89fc3e, the equivalence check proved the
routed netlist equal to the RTL (``make tce_slice-equiv``, 33 s), the flow's
gate passed against ``signoff/pending``, ``make tce_slice-early`` on the
placed DEF passed its five checks, and the floorplan check passed.
Sign-off's gate-level simulation (``--only gatesim`` on that build) passed
all 24 items, the runs on the synthesized and the routed netlist, in
746 s.

3. Sign-off groups
==================

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 4`` was
run at each level on commit c2de652, whose ``signoff/pending`` lists the
slice's mutant miss. The results are given in the following table.

==========  ============  ======================  =================  =========
Level       bench         coverage, lines and     mutants, all       control
                          branches
==========  ============  ======================  =================  =========
tce_slice   15 of 15      100%, 100%              25 of 30, bar 26   17 of 20
tce_clip    15 of 15      100%, 100%              29 of 30           16 of 20
tce_top     16 of 16      100%, 100%              29 of 30           19 of 20
==========  ============  ======================  =================  =========

Every run passes at every level, and the verdicts are SIGNOFF PARTIAL
because the other groups were left out. The slice's mutant bar is its only
miss, and it stands in ``signoff/pending``. Its five survivors are the
five that an earlier run on a scratch copy without the ``joined64_gbps``
judgement had left, as the pending list gave them. Four are
root clock gate terms (``u_plan.busy``, ``u_row_rx.busy``,
``u_clock.clock_on_q``, ``u_dispatch.busy`` in the wake), which alter only
when the gate opens and closes. The fifth holds bit 21 of
``u_plan.previous_join_span`` at 1 while the pipeline is stalled, which can
only make a row that starts 2 MB past the previous row's end appear to
continue it. A join acts only on a
row that starts in the window where the previous row ends, so the flag
changes nothing. A test of rows 2^k bytes past a join, for k from 7 to 38,
was tried against a copy with that fault and passed, so it was not kept.
The survivor in the new logic at the top is answered by commit 4cb0755, as
described above.

4. Not run
==========

The whole sign-off of the slice's layout was not run on the new RTL, so
its figures stand on commit 7645987 (record R08) and are out of date. The
slice's views, GDS and hand-off, and the top's placement on the new slice,
were not run either.
