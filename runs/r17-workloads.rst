.. ==========================================================================
.. r17-workloads.rst -- sustained workload, read-out and root gate checks
.. ==========================================================================

==============================================================
R17 Sustained workload, read-out and root gate checks
==============================================================

The testbench's sustained workload ran contiguous rows that are not sector
aligned, which the specification does not claim at two sectors a cycle, so
``port_gbps`` (755.6 Gb/s) could not show whether the claim holds. Commit
837dc3a gives ``+test=workload`` a workload that meets every line-rate
condition, measures packet read-out in every run, and checks the other half
of the root clock gates' contract. Every figure below comes from the RTL of
commit 34ddb70, which is frozen, with the testbench of commit 5df2eb9
unless the text names another.

1. Sustained workload
=====================

The new traffic feeds all four ports at once with dense, sector-aligned
rows of 64 to 512 bytes, in descriptors of 1 to 4 KB that are a whole
number of flits. A tenth of the descriptors are one long row. The others
are contiguous or strided rows over two to five dimensions, with element
sizes of 1, 2 and 4 bytes, and the first row starts at sector 0, 1, 2 or 3
of a window. Strided rows of 64 and 96 bytes are drawn again until each
row touches one window. Each port keeps one payload limit (4, 2, 1 and
0.5 KB on ports 0 to 3). The rate is the slowest port over 2,000 cycles,
500 cycles after the first flits.

The earlier traffic runs first in the same run, from the seed's first
draw, so its rows and its figure are unchanged, now as ``unaligned_gbps``.
The idle window of the power figures is now 2,000 cycles, as the
specification's section 9.5 asks, where it was 1,000.

The run prints the rate that the specification's formula gives for what
was fed, one flit, one beat or a sixteenth of the descriptor port a cycle,
whichever is slowest. It is 800.0 Gb/s on every port, and the run fails
if it ever falls below. The measured figure falls well short of it, as
seed 1 shows::

    FIGURE unaligned_gbps 755.6
      port 0: 764.8 Gb/s
      port 1: 759.2 Gb/s
      port 2: 734.0 Gb/s
      port 3: 758.0 Gb/s
    FIGURE port_gbps 734.0
      port 0: 800.0 Gb/s by the line-rate formula, 756.1 Gb/s with the merge steps seen
      port 1: 800.0 Gb/s by the line-rate formula, 759.7 Gb/s with the merge steps seen
      port 2: 800.0 Gb/s by the line-rate formula, 744.5 Gb/s with the merge steps seen
      port 3: 800.0 Gb/s by the line-rate formula, 756.3 Gb/s with the merge steps seen

Runs that pin one feature of the draw took the mix apart, each as
``build/bench/obj/Vtce_tb +test=workload +aligned_limit=15`` with the
``+aligned_*`` plusargs of the rows (form, row bytes, pitch, first sector
and, for strided rows, two dimensions) and ``+period_ns=0.64``. The
following table gives them.

===============================================  ========  =====================
Rows                                             Gb/s      Merge steps
===============================================  ========  =====================
one 1 KB row from sector 0, 1 or 2               800.0     16 a descriptor
one 1 KB row from sector 3                       752.8     17 a descriptor
contiguous rows of the mix from sector 0         800.0     one a flit
contiguous rows of the mix from sector 3         778.4     one more a descriptor
64-byte rows at a 128-byte pitch from sector 1   800.0     1 a row
96-byte rows at a 128-byte pitch from sector 0   610.0     2 a row
128-byte rows at a 256-byte pitch from sector 0  800.0     2 a row
128-byte rows at a 256-byte pitch from sector 1  539.6     3 a row
160-byte rows at a 256-byte pitch from sector 0  665.2     3 a row
192-byte rows at a 256-byte pitch from sector 0  800.0     3 a row
192-byte rows at a 256-byte pitch from sector 1  610.8     4 a row
224-byte rows at a 256-byte pitch from sector 0  699.6     4 a row
256-byte rows at a 384-byte pitch from sector 1  651.2     5 a row
===============================================  ========  =====================

At two sectors a cycle the merge pairs the sectors of a strided row only
within one window. A window that holds an odd number of the row's sectors
therefore costs half a step more, and the rate is 800 Gb/s times the row's
64-byte units over its steps. Rows that continue each other pair their
sectors across windows, but a descriptor whose first window holds one
sector, because its first row starts 96 bytes into the window, spends a
step on that sector alone. The merge was not changed, because the RTL is
frozen. The specification's section 3.1 now lists both cases as misses of
the RTL against its own conditions, and ``signoff/pending`` gives the new
figure of the goal.

The run also prints the rate that these step counts allow for what was
fed, which the measured figure follows within a few Gb/s. Over seeds 1 to
6 the figures lay as follows.

==========  ===============  ================  ========================
Seed        ``port_gbps``    merge steps       ``unaligned_gbps``
==========  ===============  ================  ========================
1           734.0            744.5             755.6
2           742.0            742.1             759.2
3           743.2            749.5             762.0
4           737.6            746.3             763.6
5           742.0            751.7             756.0
6           747.2            746.1             764.4
==========  ===============  ================  ========================

A payload limit drawn afresh for each descriptor costs more still. With
long rows of 1 to 4 KB from sector 0 (``+aligned_form=0 +aligned_offset=0``)
a port ran at 756.0 Gb/s with ``+aligned_any_limit`` (commit 916cd78), where the limits of
the ports gave 800.0 Gb/s and a fixed limit of 64 B to 2 KB for every port
800.0 Gb/s (798.8 at 4 KB). A packet is read out only once it is complete,
so a larger packet after smaller ones can leave read-out waiting. The
workload keeps one limit a port, as a link does, and the cause was not
traced further. It is a weakness of the line-rate claim, which names no
condition on the payload limit.

2. Packet read-out
==================

Probes bound to the staging macros record the cycle of each bank's reads,
and the flit sink finds the read of a packet's first line from the line's
place in the stream (line n of a port is flit n, in bank n mod 2 at word
(n div 2) mod 256). The count runs from the cycle in which read-out presents
the address to the cycle in which the flit is valid, both included, and a
line read while the port's previous flit still waits for ``flitN_ready``
counts from the cycle after that flit is taken. The run fails above 6
cycles, and commit 5df2eb9 also fails it above the 4 cycles of the stages
of the specification's section 5.

``readout_cycles`` is 4 in all twelve runs. Counted with the waits behind
earlier flits, the largest was 170 cycles in ``+test=random +seed=1``,
whose flit outputs are ready 30 to 100% of the cycles, and 4 in the runs
whose outputs are always ready.

3. Root clock gates
===================

The gate check of ``make bench`` names signals inside the partitions. It
was to be bound into sign-off's bench, but sign-off's design check refuses
any bind in that bench::

    fail bench/inside: 31 places where the bench reaches inside the design:
        tb/tce_root_gate_probe.sv:44 bind ICGx1_ASAP7_75t_R, ...

Sign-off's mutant builds also flatten the design under test and drop its
internal names, so a check on those names could not even be built there. The
checks that sign-off runs therefore rest on probes bound to the kit's clock
gate cells, which find the two kinds of root gate by their instance names
(``u_clock.u_gate`` in a slice, ``u_clocking.u_root_gate`` in the clip).
Those names stay in sign-off's mutant builds, where the gate is
``\u_clock.u_gate.u_icg``, and a run fails if a root gate or a staging
bank is not found. The probes run as an ``[[extra_bench]]`` of each level
(``+test=regs`` and ``+test=workload``), under the define ``TCE_PROBES``,
and count there for coverage and mutants, but not at a release. The main
bench of sign-off is built without them and says so.

At the ports, a slice's gate must pass every edge while the slice has a
read outstanding or a flit offered, and no gate may pass an edge from the
eighth cycle of a quiet spell, in which the partition has no descriptor,
read, flit or completion in flight and ``CTRL.clock_on`` is 0. The longest
spell seen before a gate closed was 5 cycles, in the clip during
``+test=regs``. The clip's completion credits, which come back after its
last completion is taken, are the likely cause, which was not traced. ``make bench`` keeps the internal check and adds its closing
rule: after a cycle in which nothing behind the gate is busy and nothing
arrives, with ``ctl_clock_on`` at 0 for that cycle and the one before, the
gate passes no edge. The specification's section 7.2 now states both
numbers.

Each check was seen to fail on a copy of the RTL or the bench with a fault,
built outside the checkout, as the following table gives.

=========================================  ==========================================  ==========================
Fault                                      Check                                       Run, cycle of the failure
=========================================  ==========================================  ==========================
slice gate enable forced on, as            quiet spell at the ports                    ``regs``, 205
``u_clock.clock_on_q`` stuck at 1
the same                                   idle cycle, inside (``make bench``)         ``regs``, 166
slice wake from the row link and the       open while a read is outstanding            ``workload``, 3708
planner only
flit outputs three registers late          read-out at most 6 cycles                   ``workload``, 337
flit outputs one register late             read-out at most 4 cycles                   ``workload``, 335
=========================================  ==========================================  ==========================

The failures read as follows, in the order of the table::

    BENCH FAIL: cycle 205 (131.20 ns): root gate of slice 0 passed an edge 8 cycles into a quiet spell
    BENCH FAIL: cycle 166 (106.24 ns): tce_tb.dut.u_slice0.u_gate_check: root gate passed an edge after an idle cycle
    BENCH FAIL: cycle 3708 (2373.12 ns): root gate of slice 3 closed while a read was outstanding or a flit offered
    BENCH FAIL: cycle 337 (216.00 ns): port 1: first flit of a packet 7 cycles after the staging read of its line, over 6
    BENCH FAIL: cycle 335 (214.72 ns): port 1: first flit of a packet 5 cycles after the staging read of its line,
        over the 4 of read-out's stages

Sign-off's mutant runs (``signoff run signoff/LEVEL.toml --only mutants``
with ``-j 3`` or ``-j 2`` and a ``--out`` folder of their own) gave the results in the following table. With the probes' extra
bench, a level's own bench alone still binds at a release, and the last
column gives what it catches, of all and of the control mutants.

=====  ===============  ====================  ========  ==================
Level  Commit           All                   Control   Own bench alone
=====  ===============  ====================  ========  ==================
slice  c672286, before  26 of 30, bar 26      17 of 20
slice  837dc3a          29 of 30              18 of 20  26 of 30, 17 of 20
slice  5df2eb9          29 of 30              18 of 20  26 of 30, 17 of 20
clip   9ce3b87 (R15)    29 of 30, 3 replaced  16 of 20
clip   5df2eb9          30 of 30, 3 replaced  16 of 20  29 of 30, 16 of 20
top    c2de652 (R14)    29 of 30              19 of 20
top    5df2eb9          29 of 30, 1 replaced  20 of 20  29 of 30, 19 of 20
=====  ===============  ====================  ========  ==================

A replaced mutant is one that a proof showed to change no output. The
clip's survivors are four control mutants in walk setup and the row link,
and the top's one survivor is bit 2 of the reset hold counter stuck at 1.
Neither is a root gate term, and neither was looked at further.

Before, four of the mutants drawn over all modules survived, all root gate
terms: ``u_plan.busy`` stuck at 1, the row link's busy term stuck at 1,
``u_clock.clock_on_q`` stuck at 1 and ``u_dispatch.busy`` stuck at 0 in the
wake. Three control mutants survived: ``stage_valid`` stuck at 1 in the
planner's busy term, ``!held_issue`` stuck at 0 in its ``push_ok``, and
``issue_valid_q`` stuck at 0 in read-out's busy term. The quiet-spell check
catches the four that hold a gate open. Three remain, with these reasons.

* ``u_dispatch.busy`` stuck at 0 in the wake. A copy of the RTL without the
  term passed all twelve runs with the internal check, which fails if the
  gate withholds an edge while the dispatch is busy, so in those runs the
  dispatch was never busy alone. It was not proved that it never is.
* ``issue_valid_q`` stuck at 0 in read-out's busy term. A copy without the
  term passed all twelve runs with the 4-cycle read-out check. A line is
  issued only for a packet whose descriptor is either still in flight
  behind read-out or waits for its completion (``cpl_open_q``), and either
  keeps the gate open, so the term adds nothing that was seen.
* ``!held_issue`` stuck at 0 in ``push_ok``, which is no gate term. It
  makes an entry that issues no read also wait for room on the read
  address path. Such an entry follows a read of its own descriptor, whose
  beat it waits for at read-out, so only timing can change. No run was
  found that shows it.

4. Idle power
=============

The project's idle power script reads the activity of the bench's
``+test=workload`` on the routed netlists, so it was run with the testbench
of commit 916cd78 on the routed netlists and hand-off parasitics of the
build of commit 9ce3b87 that record R15 used, with no new layout::

    make check-idle-power BUILD=<build of 9ce3b87> CHECK_STAGE=final \
        CHECK_NETLIST=final.v CHECK_DIR=<own folder> CHECK_SIM_THREADS=2

It dumps the first 400 cycles of the full-load window and the whole idle
window, now 2,000 cycles. The results are compared in the following table.

==========================  ================  ================
Item (mW, TT)               R15 workload      R17 workload
==========================  ================  ================
full load, standard cells   361.79            350.39
sequential                  145.29            138.17
combinational               131.22            129.48
clock                       85.28             82.74
idle, standard cells        52.70             53.03
idle share                  14.6%             15.1%, miss
==========================  ================  ================

::

    MISS idle standard-cell power, share of full load    15.1 %   limit 15 %

Full load fell by 3.2% with the lower rate of the new window, whose ports
ran at 734 to 765 Gb/s where the earlier ones ran at 756 to 778 Gb/s. The
share of each unit was not compared. Idle rose by 0.33 mW over a window
twice as long. The miss stands in ``signoff/pending``. Note that the
bench drives random values on ``scan_in``, on ``desc_data`` and on
``rdata`` while they are not valid, also in the idle window, and 41.6 mW of
the idle figure is combinational. How much of that the random inputs cause
was not measured. At line rate, which the RTL misses on this workload, full
load would be higher.

5. Not run and weak points
==========================

Sign-off's groups ``lock``, ``design``, ``bench`` and ``coverage`` passed
at the slice and the clip on commit 0aa1be3 and at the top on commit
916cd78, each with 100% of lines and branches, and the mutant runs above
passed their bars at every level. ``make ci`` was not run as a whole. Sign-off's gate-level
simulation was not run, because this branch has no layout. It runs only
the main bench, which is built without the probes, and the probes were not
tried on a netlist of synthesis. No level's whole sign-off run was made,
so sign-off's power and IR drop on the new workload are not known, and the
slice's and the clip's IR drop checks, which passed in record R15, read
the new workload's power at their next run.

The following weak points remain.

* The probes find the root gates and staging banks by instance name. A
  renamed instance fails every probe run, so the checks cannot pass
  unseen, but they must then be mended.
* The quiet-spell bound of 8 cycles at the ports catches a gate that stays
  open, not one that closes a few cycles late. Only ``make bench``, on the
  RTL, checks the exact closing rule.
* At a release only the main bench counts for mutants, and there the
  slice stays at 26 of 30, its bar.
* The merge-step rate that the run prints is a model of what these runs
  found, not of the RTL, and it is printed, not judged.
* Before commit 837dc3a the bench's row conditions accepted rows of
  element or dimension-0 stride above 1, which are not dense and which
  two sectors a cycle cannot carry at line rate. No judged figure used
  such rows.
