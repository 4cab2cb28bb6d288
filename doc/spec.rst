.. ==========================================================================
.. spec.rst -- Pitohui-TCE specification
.. ==========================================================================

===========================
Pitohui-TCE specification
===========================

Pitohui-TCE is the bounding-box tensor copy engine of a four-port 800 Gb/s
scale-up NIC. It reads boxes of up to five dimensions out of memory over four
AXI4 read ports, clips them against their arrays, fills the elements that lie
outside, and sends the result as packets on four 512-bit flit outputs. It is
built in ASAP7 at 1.5625 GHz (640 ps) as one top and five hardened
partitions, 436,091 standard cells after routing (section 1.1) and 44 SRAM
macros.

What is seen at the ports and registers is fixed in the Pitohui-TCE
interface specification, the links between the levels in Pitohui-TCE
partition links, and the records inside a slice in Pitohui-TCE port slice.
This specification describes how the engine meets them.

1. Structure
============

1.1 Levels
----------

The design has three levels, listed in the following table. The level names
are also the module names, the sign-off configuration names and the build
folder names.

==================  =============  ===========================  ======================
Level               Module         Instances                    Macros
==================  =============  ===========================  ======================
Top                 ``tce_top``    1                            none of its own
Port slice          ``tce_slice``  4 (``u_slice0`` to           8 staging, 2 tracker
                                   ``u_slice3``)
Box clip partition  ``tce_clip``   1 (``u_clip``)               4 descriptor
==================  =============  ===========================  ======================

Slice N serves port N, and all four slices are one layout. The planned cell
counts of the levels are compared in the following table with those of
synthesis at the slow corner, on the RTL of commit 345eccd, and of placement
on the flow of commit 7645987 (run record R03). The top was synthesized with
the partitions as black boxes.

==================  ==============  ============  ========  =========
Level               Planned cells   Synthesized   Placed    Routed
==================  ==============  ============  ========  =========
Top                 24,000          5,670         17,156    29,173
Port slice, each    68,000          62,194        68,928    85,172
Box clip partition  44,000          58,387        62,420    66,230
Total, four slices  340,000         312,833       355,288   436,091
==================  ==============  ============  ========  =========

The routed column counts the final netlists of the closing build (run
records R16 and R19), fill and tap cells left out. From synthesis to the
routed netlist a slice grows by 13,164 hold buffers, 5,135 repair buffers,
1,737 port buffers, 1,209 cells of restructured logic and 489 clock
buffers, and the top by 11,061 hold buffers and its port and repair
buffers. The planned size of the design is therefore about 436,000 routed
cells rather than 340,000. Record R16 times about a third of the top's
hold buffers and 6% of a slice's as spare; they were not taken out.

The clip is larger than planned because each port holds three descriptors
at once (the one in walk setup, the next header and the one in the row
walker), so that a short descriptor costs no row cycle. The top is smaller,
because the plan counted in it the repeaters and port buffers that
placement adds, and its placed count includes these. The slice counts are
at ``SECTORS`` = 2 with 16 descriptor contexts (section 10).

1.2 Data flow
-------------

A descriptor enters at the west edge as four 256-bit beats. The top's
descriptor link takes a slot of the destination port, counted by that port's
credit counter, and carries the beats along the south strip to the box clip
partition at the east end. There the intake writes one beat into each of the
four descriptor SRAMs and queues the slot for its port.

Each port has its own walk setup, row walker and row link sender in the clip.
Walk setup reads the next descriptor of its port, frees the slot, checks the
descriptor, and computes the dimension-0 clip, the first row address and the
carry deltas. The row walker then produces one row a cycle, and the row link
sends the descriptor's header and its rows west along the north strip to the
port's slice.

In the slice, the read planner turns rows into single-beat reads of 128-byte
windows on the AXI port at the slice's north edge, and pushes one tracker
entry for each piece of a row. Response beats return in order and meet their
entries at the head of the tracker. Compaction, rotation and merge move the
needed bytes of each 32-byte sector, together with the fill, to their place
in the port's staging stream, and complete 64-byte lines are written into
two staging banks. Read-out sends each complete packet as flits on the flit
output at the slice's south edge. Once the last flit of a descriptor has been
accepted, the slice sends a completion record, and the top's completion link
merges it with those of the other slices and of the clip onto the completion
port at the west edge.

The register port runs on ``cfg_clk``. Its requests are bridged into the core
clock domain, where the registers count completions and drive the static
controls of the partitions.

1.3 Units
---------

The units of each level are listed in the following table, in the order of
the data flow.

=========  =====================  ====================================================================
Level      Unit                   Function
=========  =====================  ====================================================================
Top        ``tce_desc_link``      takes descriptor beats against slot credits of each port, pipelines them to the clip
Clip       ``tce_desc_intake``    allocates slots, writes the descriptor SRAMs, queues the slots of each port
Clip       ``tce_walk_setup``     checks a descriptor and computes its clip, first address and carry deltas
Clip       ``tce_row_walker``     produces one row a cycle with one 57-bit add
Clip       ``tce_row_link_tx``    sends header words and rows on the row link
Slice      ``tce_row_link_rx``    buffers rows and header words and returns their credits
Slice      ``tce_read_plan``      splits rows into window entries, reserves staging space and issues reads
Slice      ``tce_tracker``        holds 256 read entries in issue order
Slice      ``tce_compact``        packs the needed bytes of each sector to its low end
Slice      ``tce_rotate``         turns each compacted sector to its lanes in the line
Slice      ``tce_merge``          places sectors and fill by stream position and writes complete lines
Slice      ``tce_staging``        holds 512 lines in two banks of four 256x128 SRAMs
Slice      ``tce_readout``        sends complete packets as flits
Slice      ``tce_cpl_tx``         sends the completion record of each valid descriptor
Top        ``tce_cpl_link``       merges five completion sources round-robin on the south strip bus
Top        ``tce_reg_bridge``     carries the register handshake between ``cfg_clk`` and ``core_clk``
Top        ``tce_regs``           holds the registers and drives the ``ctl_`` controls
=========  =====================  ====================================================================

The top also holds the reset synchronizers, the clock trunk and the pipeline
registers of every long link. SRAMs, clock gates and synchronizers are used
only through the wrappers ``tce_sram_*``, ``tce_clock_gate`` and
``tce_sync``. Every port of the top is registered in the partition or port
unit behind it, and the top holds only its buffer.

2. Function
===========

2.1 Descriptors
---------------

The descriptor format, the elements and their order, the packets and the
completions are those of the interface specification, sections 2 to 4. The
engine handles the descriptors of one port in posting order and the four
ports independently.

2.2 Rows and the dimension-0 clip
---------------------------------

A row is the extent_0 elements that share one set of outer indices (i1, i2,
i3, i4). A descriptor has extent_1 × extent_2 × extent_3 × extent_4 rows,
walked with i1 fastest. Every row has the same dimension-0 indices, so the
dimension-0 clip is computed once for each descriptor.

With s the element size and e the element stride, element i0 has the index
x_0 = start_0 + i0·e. Because e is at least 1, x_0 rises with i0 and the
in-bounds elements of a row form one run [i_lo, i_hi)::

    i_lo = min(extent_0, max(0, ceil(-start_0 / e)))
    i_hi = max(i_lo, min(extent_0, ceil((bound_0 - start_0) / e)))

The clip gives the lead L = i_lo, the count N = i_hi - i_lo and the trail
T = extent_0 - i_hi, in elements. The step between consecutive in-bounds
elements is S = s·e·stride_0 bytes, and the address of a row is that of its
element i_lo. The header that carries these values is given in the partition
links, section 3.

A row is all fill when N is 0, or when the index x_d = start_d + i_d of any
outer dimension lies outside [0, bound_d). Setup computes the in-bounds run
of each outer counter, and the walker keeps one in-bounds flag for each
outer dimension, updated as its counter steps.

2.3 Walk
--------

The walker counts i1 to i4 as an odometer and produces one row a cycle. When
counter d steps and the counters below it wrap to 0, the row address changes
by the carry delta::

    delta_d = s·(stride_d - (extent_1 - 1)·stride_1 - ... - (extent_(d-1) - 1)·stride_(d-1)),   d = 1 to 4

Setup computes the deltas and the first row address with a pipelined
multiplier, in at most 16 cycles, while the walker is still on the previous
descriptor of its port. A registered look-ahead finds which counter carries
on the next row, so the next address is the current one plus one selected
delta, modulo 2^57. This add and the selection feeding it cannot be
pipelined, and must close in one 640 ps cycle at the slow corner. The walker
computes the address of an all-fill row too, and the slice ignores it.

2.4 Reads
---------

The read planner splits each row into entries of one 128-byte window, lets
consecutive entries of a descriptor that fall in one window share a beat,
joins a row to the previous one when it continues it in memory, and carries
fill on read entries and in fill-only entries, as the port slice document
sets out in section 1. Three rules follow from it.

* Reads are single beats at 128-byte aligned addresses, at most one a cycle,
  and only for windows that hold an in-bounds element.
* The record of the last window read is cleared when a descriptor starts, so
  a descriptor never uses a beat fetched for an earlier one, and data written
  to memory between two descriptors is always seen.
* No entry carries more than 128 bytes of leading and 128 bytes of trailing
  fill, so the staging reservation of every entry fits in staging, however
  long the fill of a row.

Every read of a port uses one AXI ID, so responses return in issue order and
the beat in the slice's response register always belongs to the oldest read
entry. The tracker is a FIFO of 256 entries of 64 bits, held in two 128x64
two-port SRAMs. The response code of each beat is kept with its descriptor
for the completion status.

2.5 Compaction
--------------

A response beat is four 32-byte sectors, sector j holding bytes 32j to
32j + 31 of the window. The needed bytes of a beat are the descriptor's byte
pattern shifted up by lo and cut to the range lo to hi (port slice, section
3). Compaction moves the needed bytes of each sector to its low end, keeping
their order.

The lane of each needed byte is its order among the needed bytes of the
sector, found by ranking by counting with ties broken by arrival (The
Parallel Enumeration Sorting Scheme for VLSI, Yasuura, Takagi and Yajima,
IEEE Trans. Computers C-31(12), 1982, section II, Algorithm 2). With key 0
for a needed byte and 1 for any other, the order of needed byte i is the
number of needed bytes below it in the sector. Every needed byte therefore
gets its own lane, and the bytes keep their memory order. Each compacted
sector also carries its count of needed bytes, 0 to 32.

2.6 Rotation
------------

Every item that enters the staging stream, a compacted sector or a fill
piece, has a stream position P, the index of its first byte in the port's
staging stream (port slice, section 4). Rotation turns each compacted
sector, widened to 64 bytes, by P mod 64 lanes, so that its bytes lie in
their lanes of the line. Bytes that wrap past lane 63 belong to the next
line.

2.7 Merge
---------

In one cycle the merge takes up to ``SECTORS`` sectors (section 10) and the
fill pieces that go with them. The stream position of each item is the
running position of the port plus the lengths of the earlier items of the
cycle, in their order of arrival, so positions rise through a cycle and from
one cycle to the next. The position is never reset. A packet boundary needs
no action, because packets are whole 64-byte units and therefore start on a
line. At the end of a descriptor the position rises to the next line, and
the gap is written as zeros.

At ``SECTORS`` = 2, a descriptor's last cycle that carries one sector and
no fill can also carry the first sector of the next descriptor, placed at
the start of the line after the padded last line. The next descriptor then
still starts on a line, and the order and bytes of the stream are those
above. The conditions are given in the port slice document, section 4.

Each descriptor starts on a line and every element is s bytes, so a fill
byte at stream position P is byte P mod s of the fill value. The merge
writes the bytes of each item into a two-line assembly register at line
P div 64, lane P mod 64, and writes a line to staging once all of its 64
bytes are present or the last byte of its descriptor has been placed.

2.8 Staging
-----------

Staging holds 512 lines (32 KB) in two banks of four 256x128 SRAMs. Line k
of the stream goes to bank k mod 2 at word (k div 2) mod 256, each SRAM
holding 128 bits of the line. The SRAMs have no byte write mask, so only
whole lines are written. Space is reserved by the read planner before an
entry is pushed and returned by the back end (port slice, section 1), so the
response channel never waits for staging space.

2.9 Read-out
------------

A packet is offered to read-out once its last line has been written.
Read-out reads one line a cycle, from the two banks in turn, and sends it as
a flit with ``flitN_bytes``, ``flitN_last`` and ``flitN_tag`` formed from the
packet length and the descriptor tag. A read has priority over a write to the
same bank, so read-out never waits for the merge. The space of a line
returns to the read planner when the line is read. The latency of read-out
is given in section 5.

2.10 Completions
----------------

A slice sends the completion record of each valid descriptor once its last
flit has been accepted, with the status that the interface specification
gives in section 4. The clip sends the completions of invalid descriptors.
``tce_cpl_link`` merges the five sources round-robin onto the completion
port, and each source sends its own completions in order, so the valid
descriptors of one port complete in posting order. The ``DONE`` and
``ERRORS`` registers count a completion in the cycle it is accepted on the
completion port.

A slice's completion queue holds four records. Read-out takes a place in it
when it reads the first line of a packet that ends a descriptor, and the
place is freed when the record leaves on the completion link. Such a packet
therefore starts only while a place is free, and once started it is held up
only by ``flitN_ready``. A port whose completions wait for link credits or
for ``cpl_ready`` stops before the last packet of a descriptor, never inside
a packet.

3. Throughput
=============

3.1 Line-rate conditions
------------------------

A port sends one full flit a cycle, 64 bytes at 1.5625 GHz or 800 Gb/s, under
the conditions of the interface specification, section 6. The following
table gives the reason for each condition at ``SECTORS`` = 2.

==========================================================  ==========================================================
Condition                                                   Reason
==========================================================  ==========================================================
read latency at most 255 cycles, one beat a cycle           the planner keeps at most 256 reads outstanding, each
                                                            place turning over in the latency plus one cycle
                                                            (section 3.2)
rows sector aligned, of 64 bytes or more and without fill   the merge takes two sectors a cycle, so each cycle must
                                                            bring two full sectors, and fill is merged in steps of
                                                            its own
rows contiguous, or touching no more 128-byte windows       each beat must bring 64 needed bytes on average, since
than they have 64-byte units                                a port has one 1,024-bit read channel
descriptors of all four ports at least 1 KB on average      a port receives one descriptor every 16 cycles (section 3.3)
no packet longer than the eight packets before it on        read-out sends only complete packets and holds eight
its port together                                           packet records, so the lines written ahead of it cover
                                                            at most eight packets
flit output always ready                                    a stalled output fills staging and stops the reads
==========================================================  ==========================================================

Rows that continue each other in memory are joined into one stream of
reads (section 2.4), so only the first and last window of a descriptor can
be partly used. Contiguous rows that are not sector aligned therefore come
within a few percent of line rate, but do not reach it. This is the limit
of two sectors a cycle, reported as ``unaligned_gbps`` (section 3.5).

The RTL does not meet the table for every sector-aligned row. The
sustained workload of run record R17 found two cases in which the merge
takes more steps than its lines, so the port sends fewer flits than
cycles:

* Strided rows pair sectors only within one window. A window that holds an
  odd number of a row's sectors costs half a step more, so a 96-byte row
  runs at 600 Gb/s, a 160-byte row from a window boundary at 667 Gb/s and a
  128-byte row that starts 32 bytes into a window at 533 Gb/s.
* A descriptor whose first window holds one sector, because its first row
  starts 96 bytes into the window, takes one step more, so 1 KB
  descriptors of contiguous rows run at 16/17 of line rate (753 Gb/s).

Strided rows that fill whole sector pairs in every window, such as 64-byte
rows at a 128-byte pitch or 128-byte rows from a window boundary, and
contiguous rows that start at sector 0, 1 or 2 of a window, hold line
rate. Both cases are misses of the RTL against this section, listed with
``port_gbps`` in section 3.5, and the testbench measures each of them on
all four ports (``pitch96_gbps`` to ``planes_gbps``).

The read planner ahead of the merge has two descriptor slots. It frees a
slot only when its descriptor's last row leaves the entry generator, and
then takes 10 cycles to set the slot up for the descriptor after next. The
planner's eight row stages advance together, so a first row that reaches
them before its slot is ready waits at the first stage and leaves empty
stages ahead of it. The generator hides these stages in cycles that it does
not need. It gives both entries of a row over two windows in one cycle
(port slice, section 1), so a descriptor of 128-byte rows that each cross a
window boundary holds line rate with 8 rows (1 KB, 800.0 Gb/s,
``reads1k_gbps``, in the testbench run on the RTL of commit a141a4c).

At two sectors a cycle the merge writes at most one line a cycle, which is
the read-out rate, and read-out sends a packet only once all its lines are
written. The merge therefore has no rate to spare, a half step lost is
never made up, and a port with 4 KB packets holds line rate only if its
merge never loses one. A change of the dispatch that paired sectors across
entries (run record R21) brought ``port_gbps`` to 798.8 Gb/s and the four
pairing rates to 800 Gb/s, but left ``planes_gbps`` at 748.8 Gb/s and was
not taken.

The same balance sets the condition on packets. The lines written ahead of
read-out grow only while read-out waits, and the merge holds back a line
that would complete a ninth packet while read-out holds eight. After a run
of short packets, a packet longer than the eight before it together
therefore waits for the difference, one cycle for each line. A port whose
descriptors all have one payload limit and are each at least 1 KB long
meets the condition. With a limit drawn for each descriptor a port ran at
756.0 to 762.4 Gb/s, and with 2 KB descriptors whose limits alternate
between 64 bytes and 1 KB, each 1 KB packet waited 8 cycles (run record
R23).

3.2 Read latency covered
------------------------

In the worst case that still holds line rate, every beat brings exactly 64
needed bytes, so one read is issued every cycle and a read latency of L
cycles keeps L reads outstanding. The read planner counts a read from the
clock edge at which it presents the address on the AXI port, a cycle before
the address can be accepted, to the edge at which its beat is accepted, and
presents no further address while 256 reads are counted. A place freed by a
beat is taken by the next address presented at the edge that accepts the
beat, so a place turns over in L + 1 cycles, and the 256 places cover a
latency of 255 cycles (163.2 ns) without more than 256 reads outstanding on
the port. This is the most that a registered read address allows, because
the decision to present an address is taken a cycle before it can be
accepted. The back end takes the tracker's entries out before their beats
arrive, so where each entry has a read of its own, the 256 entries turn over
faster than the count.

The planner keeps the context record of each descriptor in a queue of 20
from the end of its setup until the back end has taken the last entry of the
descriptor before it. At 1 KB a descriptor and one read a cycle, a
descriptor arrives every 16 cycles, and its record waits for the 255 cycles
of latency and about 25 cycles of setup, row stages and back end, so up to
18 records are held. The queue of 20 leaves two to spare, so setup does not
wait for a place.

Staging must hold the bytes reserved for reads in flight and the lines of
packets that wait for read-out. At 64 bytes a read, the 256 reads that the
planner counts reserve 256 × 64 = 16,384 bytes. A packet is read out only
once complete, so up to two packets of the largest limit (2 × 4,096 bytes),
one being read out and the next being assembled, hold lines. That leaves
32,768 - 16,384 - 8,192 = 8,192 bytes for the entries in the slice's own
pipeline stages and for the padding reservations at the end of descriptors.
Staging alone would cover (32,768 - 8,192) / 64 = 384 cycles, so the read
count sets the limit of 255 cycles. When beats bring 128 needed bytes, as
contiguous rows do, half as many reads are outstanding for the same latency.

3.3 Descriptor rate and header cost
-----------------------------------

The descriptor port moves one 256-bit beat a cycle, so it carries one
descriptor every 4 cycles for the four ports together, or one every 16
cycles for each port when all four are busy. Walk setup also takes up to 16
cycles for each descriptor of a port, and the read planner of the slice
takes the rows of consecutive descriptors without a gap under the condition
of the port slice document, section 1. At 64 bytes a cycle, a port therefore
needs 16 × 64 = 1,024 bytes a descriptor on average to keep its flit output
busy. A descriptor is padded to a whole flit at its end, so one whose size is
not a multiple of 64 bytes also loses the rest of its last flit.

The header of a valid descriptor is 224 bits, sent as 14 words on the 16-bit
header lane of its row link. It is sent while the rows of the previous
descriptor run, and the slice buffers 32 words, so the lane allows one
descriptor every 14 cycles for each port. That is faster than the 16 cycles
above, so the header costs no row cycle at line rate. The row lane carries one
row a cycle, and rows of 64 bytes or more never let it limit the rate.

3.4 Listed limit: strided rows that cross windows
-------------------------------------------------

A strided row that touches more 128-byte windows than it has 64-byte units
needs more than one beat for each 64 bytes of output, so one 1,024-bit read
channel cannot carry it at 800 Gb/s, whatever the merge width. The common
case is a row of 64 to 127 bytes that crosses a window boundary. Its rate is
about 12.5 Gb/s times the row length in bytes divided by the windows it
touches, at most 800 Gb/s, so a 64-byte row over two windows runs at
400 Gb/s and a 96-byte row over two at 600 Gb/s. Where consecutive rows
share their boundary windows, as 64-byte rows at a 128-byte pitch that start
96 bytes into a window do, each row takes one beat but two tracker entries,
and the planner's one entry a cycle sets the same rate. This case is a limit
against the 800 Gb/s requirement, and it is listed as such here and in the
README.

3.5 Measured figures
--------------------

The testbench prints the rates in the following table, each that of the
slowest port measured. A judged figure comes from traffic that meets the
line-rate conditions of the interface specification, section 6, and fails
its run under 800 Gb/s. A goal comes from such traffic too, and the
testbench only prints it, because the top's sign-off judges it at
800 Gb/s. ``port_gbps`` is the specification's goal, and the rates of
section 3.1's misses are goals as well.

==================  ===================  ========  ========  ==========================================================
Figure              Run                  Judged    Gb/s      Traffic
==================  ===================  ========  ========  ==========================================================
``port_gbps``       ``+test=workload``   goal      741.6     sector-aligned contiguous and strided rows of 64 to 512
                                                             bytes, one to five dimensions, 1 to 4 KB descriptors
``unaligned_gbps``  ``+test=workload``   no        758.0     contiguous, sector-unaligned rows, 1 to 4 KB descriptors,
                                                             the limit of two sectors a cycle (section 3.1)
``offset64_gbps``   ``+test=boundary``   yes       800.0     sector-aligned 64-byte rows at a 128-byte pitch
``stall_gbps``      ``+test=stall``      yes       800.0     ports 1 to 3 while the flit output of port 0 is held
``desc1k_gbps``     ``+test=stall``      yes       800.0     contiguous aligned 64-byte rows, 1 KB descriptors
``joined64_gbps``   ``+test=boundary``   yes       800.0     contiguous aligned 64-byte rows starting 32 bytes into a window, 1 KB descriptors
``rows160_gbps``    ``+test=boundary``   yes       800.0     contiguous aligned 160-byte rows from a window boundary, 2.5 KB descriptors
``rows80_gbps``     ``+test=boundary``   no        780.8     contiguous 80-byte rows, not sector aligned
``clipped_gbps``    ``+test=fill``       no        392.8     rows with fill on both sides of a read
``strided_gbps``    ``+test=strided``    no        496.0     strided rows that cross windows (section 3.4)
``pitch96_gbps``    ``+test=boundary``   goal      616.0     96-byte rows, each in one window, 16 rows (1.5 KB) a descriptor
``pitch160_gbps``   ``+test=boundary``   goal      665.6     160-byte rows from a window boundary
``pitch128_gbps``   ``+test=boundary``   goal      536.0     128-byte rows from sector 1, 2 KB descriptors
``start96_gbps``    ``+test=boundary``   goal      752.0     1 KB descriptors of contiguous rows from sector 3
``reads1k_gbps``    ``+test=boundary``   goal      800.0     1 KB descriptors of 128-byte rows over two windows
``planes_gbps``     ``+test=boundary``   goal      665.6     160-byte rows, three at a 224-byte pitch in four planes
``latency_gbps``    ``+test=latency``    yes       800.0     64-byte rows at a 128-byte pitch from offset 0 or 64, 1 KB
                                                             descriptors, every beat accepted 255 cycles after its address
``cross96_gbps``    ``+test=window``     yes       800.0     1 KB descriptors of contiguous 64-byte rows from sector 3,
                                                             ``SECTORS`` = 4, every beat accepted 200 cycles after its address
==================  ===================  ========  ========  ==========================================================

The figures are those of the testbench runs on the RTL of commit a141a4c
(run record R28), where every judged figure passes.

``latency_gbps`` and ``cross96_gbps`` come from runs beyond the twelve of the
sign-off bench, which ``make bench`` adds. ``+test=latency`` runs in the same
build, and ``+latency`` sets its read latency for a sweep. ``+test=window``
runs only in a build whose slices have ``SECTORS`` = 4 (section 10). In both
runs the AXI slave checks that every beat is accepted exactly the stated
number of cycles after its address. At a latency of 256 cycles
``latency_gbps`` is 796.8 Gb/s, 256/257 of line rate (section 3.2).

``port_gbps`` is the slowest port over a window of 2,000 cycles of the
sustained workload, which meets every condition of section 3.1. Each port
keeps one payload limit (4, 2, 1 and 0.5 KB on ports 0 to 3), and every
descriptor is a whole number of flits, so the formula of sections 3.3 and
3.4 gives 800 Gb/s for every port. The run prints that formula's rate, and
fails if it falls below line rate. It also prints the rate that the merge
steps of section 3.1 allow, 753.5 Gb/s on the slowest port of seed 1,
which the measured figure follows. Over seeds 1 to 6 ``port_gbps`` lay
between 732.0 and 752.8 Gb/s. It misses the goal of 800 Gb/s because of
the two cases of section 3.1, and the miss is listed in
``signoff/pending``. The figure of 741.6 Gb/s is a record of the
testbench's own workload at seed 1, not a bound, and other traffic of the
same description runs at the rates that section 3.1 gives for its shapes.
``unaligned_gbps`` is the earlier workload of the run, with its rows
unchanged, and lay between 758.0 and 764.0 Gb/s over the same seeds.

4. Invalid descriptors
======================

The rule is that of the interface specification, section 2.3. Walk setup
applies it when it reads a descriptor, before any header or row is sent, so
an invalid descriptor costs its port no read, flit or staging space. Setup
frees the slot, and the clip sends a completion with status 1 on its own
completion link. That completion can overtake those of earlier valid
descriptors of the same port. The next descriptor of the port is then set up
as usual.

The rule removes cases that the datapath could not carry. With an extent of
0 a descriptor would send no flit, and so would never complete. With a
stride_0 of 0 or less, the needed bytes of a row would repeat or run
backwards, which the byte pattern of a beat cannot express. A base that is
not a multiple of s would let an element lie across a 128-byte window
boundary, which no tracker entry can describe.

5. Packet read-out
==================

A packet becomes ready at the clock edge that writes its last line into
staging, counted here as edge 0. Its first flit is valid at the flit output
from edge 4, within the 6 cycles that the link layer's credits assume
(interface specification, section 3). The stages are listed in the following
table.

=====  ================  ==================================================================
Edge   Stage             Action
=====  ================  ==================================================================
0      merge             the last line is written and the packet is marked ready
1      SRAM read         read-out presents the first line's address, which the bank takes
2      capture           the bank's read data is registered in read-out
3      skid FIFO         the line enters the skid FIFO
4      output register   the line is loaded into the flit output register, ``flitN_valid`` is 1
5, 6   spare             2 cycles of margin
=====  ================  ==================================================================

No stage waits for the merge (section 2.9), and the flit output register is
in the slice, with no register of the top after it. A packet that ends a
descriptor reaches edge 1 only once its completion has a place in the
completion queue (section 2.10).

The skid FIFO holds the lines that are in the read pipeline when
``flitN_ready`` falls, so the packet continues at one flit a cycle when it
rises again.

The testbench measures the read-out of every packet as ``readout_cycles``,
counted from the cycle in which read-out presents the first line's address
to staging to the cycle in which the first flit is valid at the port, both
included. A line read while the port's previous flit still waits for
``flitN_ready`` is counted from the cycle after that flit is taken, because
the wait belongs to the link. A run fails above the 6 cycles of the
requirement, and also above the 4 cycles of the stages in the table. The
largest count over every run is 4 cycles (run record R17).

Every run of the testbench also checks on every port that a started packet
is held up only by ``flitN_ready``. From the acceptance of a packet's first
flit to that of its last, a cycle in which ``flitN_ready`` is 1 and
``flitN_valid`` is 0 is counted, and the run fails at its end if any were
counted. ``+test=stall`` ends with two loads that fill the completion link:

* all four ports, each with 20 descriptors of 128 bytes (one packet of two
  flits) queued behind a held flit output, which is released after
  3,000 cycles while ``cpl_ready`` stays 1,
* port 1 alone, with 12 descriptors of 512 bytes (one packet of eight flits)
  and ``cpl_ready`` held at 0 for 3,000 cycles.

6. Memories
===========

Every macro is an ASAP7 fakeram, used through a project wrapper. The 44
macros are listed in the following table.

================  ======================  =====  ===============  ======================  ==========  =====
Use               Macro                   Type   Size (um)        Wrapper                 Per level   Total
================  ======================  =====  ===============  ======================  ==========  =====
Descriptor table  ``fakeram7_64x256``     1RW    33.25 x 46.80    ``tce_sram_64x256``     4 in clip   4
Read tracker      ``fakeregfile_128x64``  1R1W   8.36 x 33.60     ``tce_sram_128x64``     2 in slice  8
Staging           ``fakeram_256x128``     1RW    16.72 x 84.00    ``tce_sram_256x128``    8 in slice  32
================  ======================  =====  ===============  ======================  ==========  =====

A descriptor occupies the word of its slot in all four descriptor SRAMs, with
beat b in SRAM b, so the 64 words hold the 64 slots. The two tracker SRAMs
hold 128 of the 256 tracker entries each. A staging bank is four SRAMs side
by side, each holding 128 bits of a 64-byte line, and its 256 words give 256
lines, so the two banks hold 512 lines.

The macros have typical Liberty views only. Timing into and out of them at
the slow and fast corners, and their power, are therefore estimates, and the
constraints derate each of these instances by 10%, as sign-off requires. The IR
analysis takes 9 mW for each 256x128 macro and 5 mW for each other macro, so
the macros of a slice draw 8 × 9 + 2 × 5 = 82 mW and those of the clip
20 mW. The kit's simulation models of these macros are missing or have the
wrong ports, so the testbench uses models of the project's own.

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, listed in the
following table.

=============  =========  ===================  =================  =============================================
Clock          Period     Setup uncertainty    Hold uncertainty   Domain
=============  =========  ===================  =================  =============================================
``core_clk``   0.640 ns   20 ps                8 ps               all logic but the near side of the register port
``cfg_clk``    5.000 ns   150 ps               8 ps               near side of ``tce_reg_bridge`` (top only)
=============  =========  ===================  =================  =============================================

The two timing modes are given in the following table. Capture in test uses
the functional clocks.

=========  ============  =============================================
Mode       ``scan_en``   Clocks
=========  ============  =============================================
``func``   0             ``core_clk`` 640 ps, ``cfg_clk`` 5 ns
``shift``  1             both 10 ns (100 MHz)
=========  ============  =============================================

Every clock gate is a ``tce_clock_gate``, an ICG cell whose test enable is
``scan_en``, so every gate passes its clock in shift mode.

7.2 Root clock gates
--------------------

Each partition has one root clock gate at its ``core_clk`` pin, ahead of all
of its logic but a small ungated part. The gate is enabled while the
partition has work, while ``ctl_clock_on`` is 1 and while ``rst_n`` is 0, by
a flip-flop on the ungated clock. The partition has work from the first
transfer that reaches one of its link input registers until every unit
behind the gate is idle.

The following stay on the ungated clock, so that nothing that reaches a
closed gate is lost.

* the link input registers
* every credit counter
* the enable flip-flop of the root gate
* the reset input register and the reset hold logic (section 7.3)

A credit that returns during a gated idle period is therefore counted, and a
transfer that arrives opens the gate. The top has no root gate, because its
own logic is mostly the pipeline stages of the links, which must pass
credits at any time.

The gate closes one cycle after its partition becomes idle. The edge that
ends the first cycle in which no unit behind the gate is busy and no
transfer arrives still passes, because the enable flip-flop takes the idle
state at that edge, and no later edge passes until the partition has work
again. ``ctl_clock_on`` must have been 0 for that cycle and the one before,
because the slice registers it at its pin ahead of the enable flip-flop.
Seen at the ports of the engine, a partition is quiet while none of its
descriptors, reads, flits or completions is in flight and ``CTRL.clock_on``
is 0. Its gate passes no edge from the eighth cycle of a quiet spell. The
longest spell seen before a gate closed was 5 cycles, in the clip (run
record R17), whose completion credits come back after its last completion
is taken.

7.3 Resets
----------

Both reset inputs are asynchronous and active low. Each is synchronized in
the west region of the top, and the core reset is then distributed through
equal register stages, as the following table gives.

==================================================================  ========
Stage                                                               Cycles
==================================================================  ========
``core_rst_n`` synchronizer (``tce_sync``, ``core_clk``)            2
distribution tree of the top, one register a stage and destination  2
reset hold after ``rst_n`` rises, in each partition and for the     4
port units of the top
``cfg_rst_n`` synchronizer (``tce_sync``, ``cfg_clk``)              2
==================================================================  ========

The tree has two stages because its longest run, about 740 um to the clip,
then needs at most about 370 um of repeated wire a stage. Every partition
takes ``rst_n`` from the last stage of the tree. The port units of the top
(``tce_desc_link``, ``tce_cpl_link``, ``tce_regs`` and the core side of
``tce_reg_bridge``) take the same tree and a hold of the same length, so the
whole engine enters and leaves reset in one cycle. Counted in edges of
``core_clk`` after the input changes, the logic acts on a falling reset at
the sixth edge, and the reset is released at the eighth edge after a rising
one. Each figure is one edge later when the first synchronizer stage misses
the change. All flip-flops outside the synchronizers have synchronous resets,
because ASAP7 scan flip-flops have no reset pin.

The enable flip-flop of each root gate takes ``rst_n`` at the partition
input, so the gate is open by the first edge at which the logic behind it
sees the reset, and it stays open through the hold. The hold keeps the gated
logic in reset for four cycles after ``rst_n`` rises, so the gate has always
been open for at least four cycles of reset. The hold logic works from any
starting state, so that the four-state reset check sees every flip-flop
reset.

7.4 A reset of one domain alone
-------------------------------

The behaviour seen at the ports is given in the interface specification,
section 8. The design reaches it as follows.

A core reset clears every descriptor, read, packet, completion, credit and
register of the core domain. Every credit counter resets to 0, and every
receiver returns its initial credits, one a cycle, only after it has left
reset (partition links, section 1), so no link carries a transfer into logic
that is in reset. The NoC discards every outstanding read response during
the reset (interface specification, section 5), so the tracker starts empty
and no old beat meets a new entry. The cfg side of the register bridge
keeps a request that is open, as a level. The done level that the core side
returns has no core reset, so an access finished before the reset stays
acknowledged, and one cut by the reset is carried out after it, because the
request level is still high.

A register port reset resets only the cfg side of the bridge, and
``reg_ack`` is 0 during it. If the core side had already taken the request,
it completes the access and raises its done level. The cfg side starts no new
request until that level has fallen, so a write is done once or not at all,
and the next request gets an acknowledge of its own.

The request and the done level cross as levels, each through a ``tce_sync``
of two stages in the receiving domain. The address, write data and read data
are held still while they are sampled, as the four-phase handshake requires,
so they cross without synchronizers, on paths bounded in the constraints.

The following table gives what each port does while the logic behind it is
in reset.

=============  =========================================  ==============================================
Port           During a core reset                        During a register port reset
=============  =========================================  ==============================================
``desc_``      ``desc_ready`` 0 until the clip's slot     unchanged
               credits have reached the top
``cpl_``       ``cpl_valid`` 0                            unchanged
``axiN_``      ``arvalid`` and ``rready`` 0               unchanged
``flitN_``     ``valid`` 0, a stream is cut without a     unchanged
               last flit
``reg_``       an open request is held, and carried out   ``reg_ack`` 0, the request is abandoned
               after the reset
=============  =========================================  ==============================================

7.5 Scan
--------

Full scan uses 40 chains: 8 in each slice, 4 in the clip and 4 in the top,
assigned to the bits of ``scan_in`` and ``scan_out`` as the partition links
give in section 6. A chain holds the flip-flops of one clock only and never
ends on the first stage of a synchronizer. The ``cfg_clk`` flip-flops, all in
the top, form chain 39.

8. Floorplan
============

8.1 Outline
-----------

The outlines are sized from synthesis at the starting utilization of each
partition (section 8.6), beginning from the plan's floorplan. The die is
885.728 um wide and 239.712 um tall, with the origin at its south-west corner.
From west to east it holds the west region of the top, the four slices with
a channel after each, and the clip partition::

    29.952 + 3 × 183.744 + 176 + 10.048 + 118.496 = 885.728 um

From south to north it holds the south strip, the slices and the north
strip, 12.096 + 215.616 + 12 = 239.712 um, and the clip is full height. The
aspect ratio is 885.728 / 239.712 = 3.7. The regions are listed in the following
table.

======================  ===================  ===============  ================  ==========================================================
Region                  x (um)               y (um)           Size (um)         Contents
======================  ===================  ===============  ================  ==========================================================
West region             0 to 29.952          0 to 239.712     29.952 x 239.712  west pins, register port, west ends of the descriptor and
                                                                                completion links, reset synchronizers
Slice N (``u_sliceN``)  29.952 + 183.744N    12.096 to        176 x 215.616     one ``tce_slice``, at x = 29.952, 213.696, 397.440 and
                                             227.712                            581.184
Channel after slice N   205.952 + 183.744N   12.096 to        7.744 x 215.616   clock, scan and power feeds (10.048 um after slice 3)
                                             227.712
South strip             29.952 to 767.232    0 to 12.096      737.280 x 12.096  flit buffers, descriptor link, completion bus, control,
                                                                                clock trunk
North strip             29.952 to 767.232    227.712 to       737.280 x 12      AXI buffers, row links, scan
                                             239.712
Clip (``u_clip``)       767.232 to 885.728   0 to 239.712     118.496 x         one ``tce_clip``
                                                              239.712
======================  ===================  ===============  ================  ==========================================================

The partitions are placed on a grid of 0.576 x 0.192 um, a common multiple
of the track pitches, so the plan's west region of 30 um, slice pitch of
184 um and strip of 12 um become 29.952, 183.744 and 12.096 um. The slices
are placed from the west edge, the clip takes the east end from the first
grid point past the channel after slice 3, and the die width is a parameter
of the flow (``TOP_WIDTH``, section 11).

The die area of each level follows from these outlines, as the following
table gives. The starting utilizations are those of section 8.6 on the
netlists of commit 345eccd (run record R03).

===========  ======================  ===========  ====================
Level        Outline (um)            Area (um²)   Start utilization
===========  ======================  ===========  ====================
tce_slice    176 x 215.616           37,948.4     61.1%
tce_clip     118.496 x 239.712       28,404.9     51.2%
tce_top      885.728 x 239.712       212,319.6    (die, all levels)
===========  ======================  ===========  ====================

8.2 Pins
--------

Pins lie on the north, south and west edges. The east edge abuts the NIC's
transport block and has none, and no pin lies above or below the clip
partition. The pin counts and the tracks of the two layers that can carry
the pins of each edge are given in the following table.

============================  ======  =========  ================================
Edge                          Pins    Span (um)  Tracks
============================  ======  =========  ================================
North, above slice N          1,087   176        3,666 on M5, 2,750 on M7
South, below slice N          537     176        3,666 on M5, 2,750 on M7
West                          461     239.712    4,994 on M4, 3,745 on M6
============================  ======  =========  ================================

The north pins of slice N are its ``axiN_`` port and the south pins its
``flitN_`` port. The west pins are ``desc_`` (264), ``cpl_`` (34), ``reg_``
(79) and ``cfg_clk``, the resets and scan (84). ``core_clk`` stands on the
south edge between slice 1 and slice 2 (section 9.1). The most crowded edge uses under a
third of one layer's tracks.

The floorplan check holds every pin to the edge that its settings give,
except the top's clock pins. Those are held to the west edge, where the
requirements place the clocks, so ``core_clk`` on the south edge fails the
check at the top. A partition's clock pin faces the top's trunk and keeps
the edge of its settings.

8.3 Port slice
--------------

A slice is 176 x 215.616 um, and its core is inset 1.08 um (four rows) from
the outline on every side. Its eight staging macros form one band of four
pairs. In each pair one macro is mirrored (MY) and one is not (R0), so that
both pin edges face an 8 um pin channel between them, and the pairs abut at
their backs. The band is::

    4 × (2 × 16.72 + 8) = 165.76 um wide

which leaves 5.12 um on each side in the 176 um slice, most of it taken by
the 2 um macro halos and the core margin. The band is 84 um tall and stands
24 um above the south edge of the slice, so the north region is
215.616 - 24 - 84 = 107.616 um tall.

All pins of a staging macro are on M4 along one edge, with read data in the
lowest 36.6 um, write data from 39.2 um to 75.8 um and address and control
above. Data therefore enters the band from the north region and read data
leaves it toward the south region. The pin channels hold only the macros'
own registers.

The response registers, the read planner, compaction, rotation and merge fill
the north region. The two tracker macros stand in it 4 um above the two outer
staging macros, the west one mirrored (MY) and the east one not (R0), so that
their pins face the response registers in the middle. Read-out and the flit
output registers fill the south region. The AXI, row link and scan pins are
on the north edge of the slice, and the flit, completion, control, reset and
clock pins on its south edge. The areas of the slice are given in the
following table. The band is blocked with its halos and pin channels, except
at the two ends of each channel, where 64 um² between the halos stay free.

====================================================  ==========
Item                                                  Area (um²)
====================================================  ==========
outline, 176 × 215.616                                37,948.4
core, 173.84 × 213.456                                37,107.2
band with its pin channels and halos, 169.76 × 88,    14,874.9
less 64 at the channel ends
tracker macros with their halos, 2 × 12.36 × 37.60    929.5
placeable area                                        21,302.8
of which north region, above the band and its halo    17,243.0
of which south region, below the band and its halo    3,636.7
of which beside the band and at the channel ends      423.0
====================================================  ==========

The slice netlist of commit 345eccd, with its scan flip-flops swapped in,
takes about 13,020 um², which starts the slice at 61.1% as a whole, 62.3% in
the north region and 53.9% in the south (run record R03). The height was
sized at 62% on the larger slice netlist before that commit, and is a
multiple of the 0.192 um grid. The outline that 62% would give for the
netlist of commit 345eccd is 176 x 213.88 um.

8.4 Box clip partition
----------------------

The clip partition takes the east end of the die, from x = 767.232 um, and
is 118.496 x 239.712 um. Its core is inset 1.08 um like that of a slice. Its
four descriptor macros stand in one column at the east edge of the core, in
R0 so that their pins face west toward the walkers, with 4 um between them.
The column is::

    4 × 46.80 + 3 × 4 = 199.2 um tall

and stands at the middle of the clip's height, which leaves 40.5 um of the
239.712 um. The column is 33.25 um wide, so about 80 um of core width, less
halos, holds the intake and the four walk setups, walkers and row link
senders. The clip is full height, so all of its pins are on its west edge.
The descriptor link enters at the south end of that edge, the row links
leave at its north end, and the clock pin is at the height of the top's
trunk in the south strip.

The core is 116.336 × 237.552 = 27,635.8 um². The column with its halos
blocks 7,234.4 um² of it (35.61 × 203.2 um, the east halo lying outside the
core and the halos overlapping in the gaps), which leaves 20,401.4 um². The
clip netlist of commit 345eccd takes about 10,454 um² with its scan
flip-flops, which starts the clip at 51.2% (run record R03). The die width
was chosen so that the clip's width gives 52% on the clip netlist of the
time. The channel after slice 3 is 10 um, wider than the others, because the
row links come down it to the clip's west pins and an 8.3 um channel ran out
of vertical tracks at global route (run record R04).

8.5 Strips and channels
-----------------------

Every east-west net of the top runs in a strip, since the partitions own M1
to M6 over their area and M7, the highest signal layer of the top, is
vertical. A
strip is 12 um tall, which at the horizontal pitches of M4 (48 nm) and M6
(64 nm) gives 250 + 187 = 437 tracks. M2 is left to the cells of the strip.
The widest crossings are given in the following table.

============  ===========================================================  ===========  ======
Strip         Widest crossing                                              Nets         Share
============  ===========================================================  ===========  ======
North         over slice 3, the row links of slices 0 to 2 (3 × 79) and    about 240    55%
              scan
South         descriptor link (264), completion bus and control            about 320    73%
============  ===========================================================  ===========  ======

The clock trunk also runs in the south strip (section 9.1). The AXI and flit
nets cross the strips north to south on M5 and M7.

Channels between partitions are 7.744 um, and 10.048 um before the clip,
within the 12 um allowed, and carry clock, scan and power feeds. The
strips, 12 um between the partitions and the die edge, are at that limit.

8.6 Utilization
---------------

Utilization is standard-cell area over placeable area. The placeable area is
the core area less the macros, their 2 um halos and the pin channels of the
staging band. A slice is reported for its north region, its south region
and as a whole, and the clip as a whole. The starting targets are 62% for a
slice and 52% for the clip, and the floorplan check script reports the
starting figures and those after placement. It passes at all three levels
(run record R03).

8.7 Power grid
--------------

The grid of each partition ends in M6 straps. The supply grid of the top
runs on M7 to M9 over the partitions and connects to those straps. The
floorplan check judges the layers of the grid's wires and of the supply
pins against the top routing layer of the level (M6 for a partition, M7
for the top). The partitions pass, and the top fails on its M8 and M9
straps and its supply pins on M8 and M9, a miss that ``signoff/pending``
lists with the grid that ended on M7 and could not join the clip's (run
record R28). A listed miss reads open in the check. The top's rows begin one row above the die's south edge, because the flit pins
on M5 along that edge leave no room for via stacks from the edge row's rail
to M7.

The drop analysis feeds a partition's whole current into the middle of
each of its M6 supply pins. Over that point the top stands a VSS and a VDD
strap on M7, 96 nm apart, and a VDD and a VSS strap on M9, and its M8
straps run in pairs along the slices' pin pairs, so that the current
climbs by vias alone. The regular straps are 0.544 um on M7 at 10.8 um,
and 1.6 um on M9 at 21.6 um, shifted clear of those stacks. The rows of
the west region and of each channel end on a partition's west edge, up to
7.9 um from the last regular M7 strap of a net, so a VSS and a VDD strap
of the regular rule stand on M7 just inside each such end, 0.1 um from
it, or 2 um before the clip, whose signal pins face the last channel. Every via
array that places V6 cuts keeps them 78 nm apart. The top's drop is 0.835%
on VDD and 1.004% on VSS in the first revision and 0.655% on VDD and 1.021% on VSS in the
second, within the top's 1.5% share (run record R30). The M8 pairs and the M9 stacks
stand closer than the deck's 1 um spacing for long edges (rules M8.S.6,
M8.S.8, M9.S.6 and M9.S.8), which stock blocks break too and sign-off does
not judge.

9. Budgets
==========

9.1 Clock
---------

The insertion delay of at most 650 ps and the skew of at most 120 ps hold
across both levels, and are divided as the following table gives.

==================  =================================  =========================  ==============================  =======  =======
Budget              Top                                Inside a partition         Between partitions              Margin   Total
==================  =================================  =========================  ==============================  =======  =======
Insertion delay     280 ps, top pin to partition pins  320 ps                                                     50 ps    650 ps
Skew                25 ps, between partition pins      60 ps                      25 ps, of internal latencies    10 ps    120 ps
==================  =================================  =========================  ==============================  =======  =======

The root clock gates are inside the partitions and count in their share. A
repeated RVT line on M6 costs about 0.5 ps/um at the slow corner, so a plain
766 um trunk to the clip would take about 383 ps before fan-out and derate.
The trunk therefore runs in the south strip on M6 with SLVT clock buffers
at most 150 um apart. The clock pin of the top stands on the south edge in
the channel between slice 1 and slice 2, near the trunk's split point,
which takes the trunk from 780 um to 375 um to the far pins. The kit's table of M6 widths has no double width, and
the router lays a wider rule at the least width, so the trunk's nets take
double spacing alone. The trunk runs from the clock pin to the middle
between slice 0's pin and the clip's pin, and splits there into two
branches of equal length that end at those two pins. The slices between
tap the branches, and their taps are delayed to match the two far pins at
SS and FF. The clock pin of each slice is at the middle of its south edge,
and that of the clip is on its west edge at y = 6.06 um, the height of the
trunk in the south strip (section 8.4). The top's own
registers are balanced to the mean register arrival of the partitions, at
SS and FF. The division is revised from the first trial tree at the slow
corner.

The trees with the clock pin on the west edge are given in the following
table (run records R04, R05 and R13).

==================================  ==============================================
Tree                                Result at SS
==================================  ==============================================
top, to the partition clock pins    322 to 340 ps, within 18.3 ps (15.0 ps at FF)
clip, inside the partition          latency 278 ps, skew 31 ps, port registers
                                    16 ps
both levels                         insertion delay 648.2 ps, skew 57.8 ps (FF
                                    453.3 ps and 54.2 ps)
==================================  ==============================================

The top's trunk took 322 to 340 ps against its 280 ps share, and the 5%
derates parted the top's registers from the slices' registers by about
60 ps at SS on that latency, which the port budgets could not carry (run
record R15). From the south edge the trunk reaches the partition pins in
178.9 to 199.2 ps at SS (117.5 to 132.7 ps at FF), and the insertion delay
across both levels is 500.4 ps at SS with 78.4 ps of skew (334.8 ps and
57.7 ps at FF, run record R19).

The registers on the ports of a partition are clocked within 25 ps of the
mean register clock arrival of that partition, at the slow and at the fast
corner. That keeps them inside the sign-off window for port registers.

9.2 Static IR drop
------------------

Static IR drop is at most 2.5% of the supply on each rail. The drops of the
two levels add, so the top is given 1.5% and each partition 1.0%, which at
0.63 V is 9.45 mV and 6.3 mV. A slice draws about 82 mW in its macros alone
(section 6), so its grid is checked for drop from its first placement.

9.3 Port timing
---------------

The outside delays at the ports of the top are listed in the Pitohui-TCE
integration notes, section 6. The budget of a partition at one of these
ports is that of the top, less the buffer and wire of the top in front of
it.

9.4 Links
---------

A long link has a register in the top for about every 250 um of its run,
counting the registers at its two ends, so a run of 740 um has two stages in
the top. The initial credits of each receiver cover the round trip of its
longest link, as the following table shows.

==============================  =============  =======  ================  ===========================
Link                            Longest run    Stages   Round trip        Initial credits
==============================  =============  =======  ================  ===========================
Descriptor, top to clip         about 740 um   2        about 8 cycles    16 slots a port
Row, clip to slice 0            about 650 um   2        about 8 cycles    16 rows, 32 header words
Completion, clip to top         about 740 um   2        about 8 cycles    4 a source
==============================  =============  =======  ================  ===========================

With 16 row credits against a round trip of about 8 cycles, a row link
carries one row every cycle. Four completion credits allow 0.5 completions a
cycle for each source, far above the one every 16 cycles that a port needs.

9.5 SLVT share and idle power
-----------------------------

At most 32% of the cells of each level are SLVT cells. Idle standard-cell
power, with both clocks running and no descriptor posted, is at most 15% of
the standard-cell power at full load. Full load is the steady-state window
of ``+test=workload``, between its figures ``window_start_ns`` and
``window_end_ns``. Idle is a window of at least 2,000 cycles after the last
completion of the same run, with both clocks running, between its figures
``idle_start_ns`` and ``idle_end_ns``. In idle the root gates are closed, and
the ungated registers of section 7.2, the pipeline stages of the top and the
register port remain clocked. Leakage counts in both terms, so at 100 °C the
SLVT share also bears on this limit.

The idle power check judges the limit at SS (0.63 V, 100 °C), where every
requirement stands, and fails if the cell libraries that it reads are of
other conditions. It gives the leakage of each window by threshold flavour
and by level, and the power of each level's hold buffers. On the routed
levels of the first revision in run record R30 it gives the figures in the
following table.

==================================  ==========  ==========
Item (mW, SS)                       Full load   Idle
==================================  ==========  ==========
standard cells                      283.99      29.64
leakage                             7.52        9.07
SLVT leakage                        6.00        7.26
slices' hold padding (25,796)       7.60        3.39
top's hold padding (9,805)          2.85        3.57
==================================  ==========  ==========

Idle takes 10.4% of full load, which meets the limit. The testbench drives
random read data on every AXI port while ``axiN_rvalid`` is 0, so every
cell between a slice's ``axi_rdata`` inputs and its response registers
switches in idle. Each slice pads those inputs for hold with the kit's RVT
delay cells, which take one or two cells an input where SLVT buffers took
five or six, and leak about a hundredth as much at SS (run record R28).

10. Sizing parameter SECTORS
============================

``SECTORS`` is the number of 32-byte sectors that the merge of a slice takes
in one cycle, from 2 to 4. A beat whose needed sectors exceed ``SECTORS``
holds the response channel for further cycles. At 4 a port would hold
800 Gb/s for rows of 64 bytes or more under the other conditions of section
3.1. At 2 it holds that rate only for sector-aligned rows of 64 bytes or
more.

``SECTORS`` starts at 4. After the first synthesis it is set, within its
range, to the value whose slice cell count comes nearest 68,000, and it is
then frozen with the RTL. If one slice comes to more than about 110,000
synthesized cells, which is what sign-off fits in one level at ASAP7 on the
project's machine, the parameter may go below its range. The chosen value is
given in the following table.

=========================================  ==============================================
Item                                       Value
=========================================  ==============================================
``SECTORS``                                2
slice cells at that value, and their run   65,646 with 16 descriptor contexts, against
                                           75,737 at 3 (run record R01)
line-rate claim at that value              sector-aligned rows of 64 bytes or more,
                                           without fill (interface specification,
                                           section 6)
=========================================  ==============================================

Later changes to the slice brought it to 62,194 synthesized cells at
``SECTORS`` = 2 (section 1.1), and the joined cycle of section 2.7 to
64,562 (run record R14), and the mends of run record R28, with 20
descriptor contexts, to 66,550. The RTL is that of commit a141a4c, and a
later change needs a reason from a report, a review or a failing test.

The testbench checks the claim at 4 in ``+test=window`` (section 3.5), on a
build made by ``make bench`` that compiles a copy of ``tce_top`` whose four
slice instances set ``SECTORS`` to 4. The RTL itself is not changed.

11. Second revision
===================

11.1 Outline
------------

The second revision cedes a full-height strip at the east edge to the NIC's
transport block. The strip is 15% of the width of the clip, rounded up to
the next 0.1 um::

    0.15 × 118.496 = 17.774 um, taken as 17.8 um
    die   885.728 - 17.8 = 867.928 um wide
    clip  118.496 - 17.8 = 100.696 um wide

The die keeps its height of 239.712 um, and the clip keeps its place at
x = 767.232 um, so the transport block may extend to x = 867.928 um. The
flow's width parameter (``TOP_WIDTH``) keeps its first-revision value, which
sets the clip beside a channel of 8 um. The top then places the clip 1.728 um
further east, after its 10 um channel (section 8.4), so the parameter is not
the die width. The second revision's own settings therefore take the strip
off the clip and the die that the first revision's outline gives, and its
die-area goals hold at least 15% of the clip's width ceded.

What is kept and what changes is given in the following table.

====================================================  ==========================================================
Item                                                  Second revision
====================================================  ==========================================================
RTL and slice netlist                                 frozen
slice layout                                          the first revision's files (GDS, LEF, Liberty), not rebuilt
positions of the slices and of every north, south     unchanged coordinates, layers and shapes
and west pin
clip partition                                        100.696 x 239.712 um, re-placed and rerouted, resized and
                                                      rebuffered
descriptor column                                     x = 66.096 um in the clip, 17.712 um west of its first
                                                      place on the 0.432 um macro grid, 1.35 um from the new
                                                      east edge
top                                                   867.928 x 239.712 um, re-placed and rerouted, rebuffered
requirements                                          every one still holds
====================================================  ==========================================================

11.2 Clip utilization
---------------------

The clip's core becomes 98.496 × 237.33 um in rows. Its column of macros
with their halos blocks the same area as before, so the free core of
section 8.6 falls from 20,401.4 um² to 16,190.9 um². The second revision
starts from the first revision's final netlist with only its port buffers
(section 11.3), whose 10,688 um² of cells fill 66.0% of it. The target for
this revision is 65%, which replaces the 52% of section 8.6, with the same
tolerance of 4 points. The placer's target density is 0.78, 13 points above
the utilization as in the first revision, so that the cells can still
spread. Repair brings the placed clip to 66.8% (run record R18).

11.3 Build
----------

The second revision is built from the first revision's final databases by
its own make targets (``rev2-LEVEL-STAGE``), beside those of the first
revision, whose scripts are unchanged. Each level of the second revision
starts from the first revision's final netlist and pins. The clock tree,
every buffer but those on ports, the taps and the fill are taken out,
because they were sized to the first layout. The logic, the scan flip-flops
and the order of every scan chain are kept, and each pin is put back with
its first-revision layer and shape. The level is then floorplanned on the
new outline and taken through the first revision's stages from the power
grid to the ECO, with repair held to sizing and buffering, so that no pin
is swapped and no logic is rebuilt. The slice is not rebuilt, and the top
merges the first revision's slice GDS as it is.

Each level of the second revision has its own sign-off configuration with
the same locked limits. Its ``[frozen]`` table keeps the ports, the logic,
the pins and their order against the first revision's final layout, and its
goals bound the die area to at most 24,144.1 um² for the clip and
208,058.8 um² for the top, that is at least 17.774 um ceded. The locked
limits still carry the first revision's die-area goals (28,410 and
212,330 um²). Sign-off judges both goals on the same figure, so the
first revision's bound passes and the second's binds.

A script compares every signal pin on the north, south and west edges of
the two revisions' tops by name, layer, shape and place, and checks that
the east edge of the second revision has no pin. It also checks that the
slice GDS that the second revision merges is byte for byte the first
revision's delivered file, and that the slice cell and every cell under
it in the second revision's merged GDS have the same shapes and placements
as in that file.

11.4 Results
------------

The results of the second revision are given in the following table
(run record R18). The slice is the first revision's, and the top was built
on the first revision's final top of commit 5b163ff.

=====================================  =============================================  ====================================
Item                                   Clip                                           Top
=====================================  =============================================  ====================================
setup at SS, routed, extracted         +9.0 ps                                        -12.1 ps (``desc_port[0]`` into
                                                                                      ``u_regs`` and ``u_desc_link``)
hold at FF, routed, extracted          +6.9 ps                                        +1.7 ps
sign-off slack, all modes and corners  setup +20.1 ps, hold +6.6 ps                   not run
overflow, router violations            0, 0                                           0, 0
SLVT share, routed netlist             22.87%                                         21.34%
static IR drop                         0.36% on VDD, 0.32% on VSS                     not run
unmoved pins, slice GDS                                                               pass: 6,958 pins, 0 moved, 0 on the
                                                                                      east edge, slice GDS identical
flat timing across the levels                                                         setup -13.4 ps at SS, hold -2.5 ps
                                                                                      at FF
insertion delay, skew at SS                                                           538.6 ps, 74.2 ps
scan shift, idle power                                                                all 40 chains pass, 13.5% of full load at TT
=====================================  =============================================  ====================================

The second revision inherits what the frozen slice leaves open (the
pending list): the slices' port registers 26.1 ps from their mean at SS
and the port rate ``port_gbps``. The top's tree, grid, settings and repair
are those of the first revision, so a change of the first revision's top
carries over when the second revision's targets are run again.
