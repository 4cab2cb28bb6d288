.. ==========================================================================
.. r12-partition-closure.rst -- partition timing closure and sign-off runs
.. ==========================================================================

==============================================
R12 Partition timing closure and sign-off runs
==============================================

The slice and the clip were taken through the flow again from synthesis,
four threads a run, in three steps, each judged by the flow's routed
figures and then by sign-off's slack check. Every build came from a
checkout of the commit named in its row.

1. Cause
========

Record R04 left both partitions short of setup and hold on their link and
scan inputs. A link input had a least input delay of 0 and a scan input
kept only 100 ps of the cycle, so the hold padding that each input needed
at FF took about twice as much setup at SS (Pitohui-TCE timing budgets,
section 3.4). With a least input delay of 20 ps and scan budgets of 400 ps
(commit 1418f5e) both partitions came close on the flow's own extraction,
but a whole sign-off run of the clip on that build still read -6.7 ps of
setup on ``desc_data`` port paths, each with two hold buffers behind its
input buffer:

::

   fail setup/func/SS: -0.006721 ns (at least 0), desc_data[100] to
        u_intake.beat_data_q[100]$_DFF_P_/D; 16 of 33063 endpoints miss
   fail hold/func/SS: -0.000109 ns (at least 0), ctl_clock_on to
        u_clocking.enable_q$_DFF_P_/D; 1 of 33063 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between:
        ctl_clock_on

That run read the configuration with the port budgets of 1418f5e changed
in the working tree, so it counts as a trial, not as the clip's sign-off.
Its ``port_buffers`` failure came from logic repair at placement, which had
taken the buffer of ``ctl_clock_on`` into a NOR2 gate.

2. Fix
======

- Link and scan inputs arrive at least 60 ps after the clock at every
  corner, and the top pads its side of each stage, which has 480 ps, to
  that (commit 3e27788, timing budgets section 3.2).
- A port net that ends on a buffer after port buffering is kept as it is,
  so that repair can resize the buffer but not remove it.
- A scripted ECO stage repairs setup and hold on the extracted wires of the
  routed database, with margins of 8 and 3 ps, locks unchanged cells while
  the new and resized ones are legalised, and reroutes only their nets
  (commits 3e27788 and 5fef244). It passes a database that is within its
  margins on unchanged.

3. Results
==========

The routed figures of the flow and of sign-off's slack check are given in
the following table, at SS for setup and at SS and FF for hold.

=====  ================  =======  ===============  ==================  ==================
Level  Step              Commit   Flow setup (ps)  Flow hold SS/FF     Sign-off setup/hold
=====  ================  =======  ===============  ==================  ==================
slice  record R04        7645987  -28.8            -43.4 / -39.0       -28.3 / -43.4
slice  min 20 ps         1418f5e  -3.9             +3.8 / -0.9         not run
slice  min 60 ps, ECO    3e27788  -5.0, ECO +6.1   +11.0 / -2.2, ECO   +7.3* / -0.3
                                                   +12.6 / +1.3
slice  ECO margin 3 ps   5fef244  +6.1             +12.6 / +4.2        +7.4 / +2.2
clip   record R04        7645987  -15.9            -62.4 / -44.7       +6.4 / -70.4 (R05)
clip   min 20 ps         1418f5e  -0.3             +1.3 / -0.2         -6.7 / -0.1
clip   min 60 ps         3e27788  +9.9, no ECO     +13.9 / +5.8        +11.9 / +4.8
=====  ================  =======  ===============  ==================  ==================

\* From the whole run of section 4, whose only timing miss was hold at FF
on one SRAM data pin (``u_staging.g_bank[0].g_ram[0].u_ram.u_ram/wd_in[17]``,
-0.3 ps). The ECO margin of 3 ps took the slice to +2.2 ps.

The ECO stage of the slice inserted about 2,000 hold buffers, most of them
on SRAM data pins, whose hold need of about 50 ps the route stage had met
on its global-route estimate within a few picoseconds. The clip's electrical
check passed on 3e27788: its scan-enable tree keeps the slew limit, and
every port meets a buffer.

4. Whole sign-off run of the slice
==================================

The slice's build of 3e27788 went through a whole run (``signoff run
signoff/tce_slice.toml``, 4 cores). The verdict lines are kept in
``excerpts/tce_slice.txt``.

The verdict was SIGNOFF FAIL with 22 checks passed, as the following
table lists for the rest.

========  =======  ===================================================================
Check     Verdict  Result
========  =======  ===================================================================
slack     fail     setup +7.3 ps; hold -0.3 ps at FF on one SRAM data pin, in func and
                   shift; the pending rows of setup and hold named nothing that failed
gatesim   fail     22 of 24 runs; ``+test=boundary`` on both netlists (joined64_gbps
                   752.0 Gb/s), which had no pending row until commit 5fef244
record    fail     no row of the slice in ``runs/signoff.csv`` yet
bench     open     14 of 15 runs; ``+test=boundary``, listed
coverage  open     the boundary run fails, listed
mutants   open     the boundary run fails with no mutant on, listed
========  =======  ===================================================================

Among the checks that passed are drc (on a sample of windows, no marker
beyond a stock block's), lvs, routing, electrical, equiv, rtl, ir and
power (173.8 mW in ``+test=workload``). The run took 53 minutes.

5. Not checked
==============

The top was not rebuilt on these views in this record. The whole run of
the slice was made on the build of 3e27788, before the hold margin of
5fef244, whose build passed sign-off's slack check alone.
