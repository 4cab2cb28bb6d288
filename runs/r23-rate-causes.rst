.. ==========================================================================
.. r23-rate-causes.rst -- causes of the remaining port rate losses
.. ==========================================================================

============================================
R23 Causes of the remaining rate losses
============================================

Record R21 left two losses of a port's rate without a cause:
``reads1k_gbps`` at 710.4 Gb/s, and the 756.0 Gb/s of record R17 with a
payload limit drawn for each descriptor. Both were traced on the RTL of
commit 34ddb70, which is frozen and was not changed. The first is a fault
of the read planner against the specification's own line-rate conditions.
The second comes from read-out's packet records, and the interface
specification, section 6, now states the condition on the payload limit
that it gives.

1. Runs
=======

The plain testbench was built and run as ``make bench`` builds it::

    make bench-build
    build/bench/obj/Vtce_tb +verilator+seed+1 +test=boundary +period_ns=0.64
    build/bench/obj/Vtce_tb +verilator+seed+1 +test=workload +aligned_form=0 \
        +aligned_offset=0 +aligned_limit=N +period_ns=0.64
    build/bench/obj/Vtce_tb +verilator+seed+1 +test=workload +aligned_form=0 \
        +aligned_offset=0 +aligned_any_limit +period_ns=0.64

A second build, in a folder of the build tree and outside the checkout,
adds a monitor bound into every ``tce_slice``. It samples the row link
receiver, the planner's setup, slots, row pipeline, generator and held
entry, the AXI port, the merge's steps and line writes, read-out's packet
records and issue, and the flit port. It prints one line a cycle for a
chosen span of the reads1k phase, and sums by phase. The same build takes
a copy of the testbench with three more plusargs, the rows of a reads1k
descriptor (``+reads_rows``) and a payload limit that alternates between
two codes from one descriptor to the next (``+limit_small``,
``+limit_large``, ``+limit_every=2``). Neither the monitor nor the copy is
part of the repository, so their counts can't be rebuilt from it. The
build takes the options of ``make bench-build`` and the file list of
``rtl/tce_files.f``, with the copy in place of ``tb/tce_tb.sv`` and the
monitor added, and its runs were::

    Vtce_tb +verilator+seed+1 +test=boundary +reads_rows=R +period_ns=0.64
    Vtce_tb +verilator+seed+1 +test=workload +aligned_form=0 +aligned_offset=0 \
        +aligned_any_limit +seed=S +period_ns=0.64
    Vtce_tb +verilator+seed+1 +test=workload +aligned_form=0 +aligned_offset=0 \
        [+aligned_row_bytes=B] +limit_every=2 +limit_small=A +limit_large=C \
        +period_ns=0.64

with R from 8 to 14 and 16, S from 1 to 3, and the limit codes and row
lengths of section 3. Every run ended in BENCH PASS.

2. reads1k
==========

A reads1k descriptor holds eight 128-byte rows that start 64 bytes into a
window, so each row takes two reads and the planner's generator must emit
a piece every cycle. In the monitored run first rows of consecutive
descriptors reached the generator 18 cycles apart on 48 of 50
descriptors of slice 0 (17 and 19 cycles once each), for 16 pieces.
That is 16/18 of line rate, 711 Gb/s, which the 500-cycle window reads as
710.4. The following lines of slice 0 cover one period. ``st`` shows
planner stages 0 to 7, left to right, with a capital letter for a first
row, ``x`` or ``y`` for a last row, the letter for the slot and ``.`` for
an empty stage. ``>`` marks a cycle in which the stages advance, and the
slot masks ``tk`` (taken) and ``op`` (open) are written as two bits::

    344 rx11 hdr1- su0- tk11 op01 st[aaaaA...]> gengb rel1 held1P ar1 r1 mg1/1 ro11 fl1
    345 rx10 hdr1T su0- tk01 op01 st[aaaaaA..]> gen-- rel0 held1P ar1 r1 mg1/1 ro11 fl1
    346 rx9  hdr0- su1- tk11 op01 st[aaaaaaA.]> gen-- rel0 held1P ar1 r1 mg1/1 ro11 fl1
    347 rx8  hdr1- su2- tk11 op01 st[xaaaaaaA]> genT- rel0 held0- ar1 r1 mg0/1 ro00 fl1
    348 rx8  hdr1- su3- tk11 op00 st[Bxaaaaaa]| gengb rel0 held0- ar0 r1 mg0/1 ro00 fl1
    354 rx12 hdr1- su9D tk11 op00 st[B...xaaa]| gengb rel0 held1P ar1 r1 mg1/1 ro11 fl1
    355 rx13 hdr1- su0- tk11 op10 st[B...xaaa]> genT- rel0 held1P ar1 r1 mg1/1 ro11 fl1
    356 rx13 hdr1- su0- tk11 op10 st[bB...xaa]| gengb rel0 held1P ar1 r1 mg1/1 ro11 fl1
    362 rx11 hdr1- su0- tk11 op10 st[bbbbB...]> gengb rel1 held1P ar1 r1 mg1/1 ro11 fl1
    363 rx10 hdr1T su0- tk10 op10 st[bbbbbB..]> gen-- rel0 held1P ar1 r1 mg1/1 ro11 fl1
    364 rx9  hdr0- su1- tk11 op10 st[bbbbbbB.]> gen-- rel0 held1P ar1 r1 mg1/1 ro11 fl1
    365 rx8  hdr1- su2- tk11 op10 st[ybbbbbbB]> genT- rel0 held0- ar1 r1 mg0/1 ro00 fl1

In cycle 344 the generator ends the last row of the descriptor in slot 1
(``slot_release``), and ``slot_taken`` clears. The next header had been
waiting at the planner (``hdr_in_valid``) and is taken in cycle 345, and
setup ends in cycle 354 (``setup_done``). The first row of that
descriptor reached stage 0 in cycle 348, right behind the last row of the
descriptor in slot 0, but may enter stage 1 only once its slot is usable.
It waits there for seven cycles, in which the stages advance three times,
since they advance only when the generator takes the row in stage 7, every
second cycle. Three empty stages therefore run ahead of it, and when they
reach stage 7 in cycles 362 to 364 the generator is idle for two cycles
(the first is hidden behind the second piece of the last row).

Every later unit passes those two cycles on and adds none. The held entry
pushes nothing in cycles 347 and 348 and again in 365 and 366, the AXI
port issues no read in 348 and 349, the response beats stop for two cycles
a read latency later, the merge takes no step and read-out finds no
complete packet for two cycles (``mg0``, ``ro00``), and the flit output is
idle for two cycles each period. In the phase the generator was idle with
stage 7 empty in 158 of 966 cycles and never stalled for room in its
piece queue. In the 100 traced cycles of each slice the held entry was
never held back by the tracker, staging or the read address queue.

The cause is in ``tce_read_plan``. The planner has two descriptor slots,
and a slot is freed only when the generator ends its descriptor's last row
(``slot_release``, which clears ``slot_taken``). A header is taken only
into a free slot (``hdr_in_ready = !setup_busy && !slot_taken[setup_slot]``),
and setup then takes 10 cycles (``SETUP_LAST``). The row pipeline moves
all its stages together (``prep_advance = !stage_valid[STAGES-1] ||
generator_take``), so a first row held at stage 0 by ``slot_usable``
leaves empty stages behind the rows ahead of it. Eight rows of two reads
are a whole pipeline of rows, and the descriptor after next reaches
stage 0 a few cycles after its slot is freed. The following table gives
the rate against the rows of a descriptor, from ``+reads_rows`` in the
monitored build, with every row as in reads1k.

========  ==========  ================================  ==========
Rows      Bytes       Cycles between first rows         Gb/s
========  ==========  ================================  ==========
8         1,024       18 (48 of 50)                     710.4
9         1,152       19                                755.2
10        1,280       20 and 21 in turn                 780.8
11        1,408       22                                800.0
12        1,536       24                                800.0
16        2,048       32                                800.0
========  ==========  ================================  ==========

Rows 13 and 14 gave 800.0 Gb/s too. The loss is not a limit that the plan
states. The next header was always at the planner before its slot was
freed, so neither the descriptor port's one descriptor every four cycles,
nor setup in the clip, nor the row link's header lane held it, and record
R21 found the same loss with one port fed alone. The workload meets every
line-rate condition of the interface specification, section 6, and the
port slice document, section 1, said that such a gap costs output only
below 1 KB. It is therefore a fault of the RTL, which is frozen and was
not changed. A third slot, or setup that starts before the slot's last row
has left the generator, would be the place to mend it, and neither was
tried. The specification's section 3.1, the port slice document and the
interface specification now state the miss.

3. Payload limit
================

Read-out sends a packet only once all its lines are written, and holds the
records of at most eight complete packets (``RECORDS`` in ``tce_slice``).
The merge does not write a line that ends a packet while no record is free
(``record_space`` in ``tce_merge``). At two sectors a cycle the merge
writes at most one line a cycle, which is read-out's rate, so the lines
written ahead of read-out grow only in cycles in which read-out waits. A
run of short packets fills the records and cuts that lead to the eight
packets before the next one. A packet longer than those eight together
leaves read-out waiting for the difference, and the cycles are not made
up. Packets of 64 bytes cost nothing by themselves.

The runs pin long rows of 1 to 4 KB from sector 0 (``+aligned_form=0
+aligned_offset=0``), so the merge loses no step. The following table
gives the slowest port, seed 1 unless the row says otherwise, and the
counts of slice 0 over the aligned phase of the run, its start included
(records full, and waits of read-out with no complete packet).

================================================  ========  ==============  ==============
Payload limit                                     Gb/s      Records full    Read-out waits
================================================  ========  ==============  ==============
64 B, 128 B, 256 B, 512 B, 1 KB or 2 KB on all    800.0     0 (64 B)        2 (64 B)
4 KB on all                                       798.8     0               4
drawn for each descriptor, ``+seed=1``            756.0     109             8
drawn for each descriptor, ``+seed=2``            757.2     76              9
drawn for each descriptor, ``+seed=3``            762.4     92              8
64 B and 1 KB in turn                             726.4     249             30
128 B and 1 KB in turn                            780.0     128             30
128 B and 2 KB in turn                            680.4     403             26
512 B and 4 KB in turn                            794.0     148             7
================================================  ========  ==============  ==============

Descriptors of one fixed length show the bound of eight packets. With
2 KB descriptors, limits of 64 B and 1 KB in turn gave 710.4 Gb/s, 72
cycles for 64 lines, so each 1 KB packet waited 8 cycles, 16 lines less
the 8 lines of eight 64-byte packets. 128 B and 2 KB gave 640.0 Gb/s (32
lines less 16), and with 4 KB descriptors 256 B and 4 KB gave 637.2 Gb/s
(64 lines less 32, within a cycle). The 4 KB limit loses 3 cycles in the
window because the lead is built only by waits, so the first packet longer
than any before it waits once for the difference. With one limit on a
port and every descriptor at least 1 KB, any eight packets together are
at least one limit long, and the records were never full in those runs.

The interface specification, section 6, now states the condition: no
packet is longer than the eight packets before it on its port together,
which one limit a port meets for descriptors of at least 1 KB. The
specification's section 3.1 gives its reason.

4. Not run
==========

The reads1k trace covers rows of 128 bytes over two windows alone. Rows of
64 bytes in one window each, or 192-byte rows over three windows, also
need a piece every cycle, and their bound in rows was not measured. The
bound of eight packets was measured on long rows from sector 0 only, and
not on the mix of ``+test=workload``, whose lost merge steps also cut the
lead. No sign-off group, mutant, gate-level or power run was made, because
neither the RTL nor the testbench changed. The records' bound was read
from the RTL and the runs above, and not proved. The testbench does not
check the new packet condition before it judges a rate. Every workload
that it judges keeps one limit a port with descriptors of at least 1 KB,
which meets the condition, and a workload that broke it would not be
caught.
