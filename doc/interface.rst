.. ==========================================================================
.. interface.rst -- Pitohui-TCE ports, formats and registers
.. ==========================================================================

=====================================
Pitohui-TCE interface specification
=====================================

Pitohui-TCE copies boxes of up to five dimensions out of memory into packets.
Software posts a descriptor on the descriptor port. The engine reads the
box's in-bounds elements over the AXI4 read port of the descriptor's
destination port, fills the out-of-bounds elements with the descriptor's fill
value, and sends the elements in order as packets on that port's flit output.
When the last flit of the descriptor has been accepted, a completion record
is sent on the completion port. Everything that is seen at the top-level
ports and registers is specified here, so that the block can be verified
from this document alone.

1. Ports
========

All ports but the register port and the clock and test inputs are
synchronous to ``core_clk``. N is the port index 0 to 3. The table lists
every port of ``tce_top``.

=====================  =====  ======  =========  =====================================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  =====================================================
``core_clk``           in     1                  engine clock, 1.5625 GHz
``cfg_clk``            in     1                  register port clock, 200 MHz, asynchronous
``core_rst_n``         in     1       async      engine reset, active low
``cfg_rst_n``          in     1       async      register port reset, active low
``scan_en``            in     1                  scan shift enable, 0 in functional operation
``scan_in``            in     40                 scan chain inputs
``scan_out``           out    40                 scan chain outputs
``desc_valid``         in     1       core_clk   descriptor beat valid
``desc_port``          in     2       core_clk   destination port of the beat
``desc_data``          in     256     core_clk   descriptor beat
``desc_last``          in     1       core_clk   last (fourth) beat of a descriptor
``desc_ready``         out    4       core_clk   port N can take a beat
``cpl_valid``          out    1       core_clk   completion record valid
``cpl_ready``          in     1       core_clk   completion record accepted
``cpl_data``           out    32      core_clk   completion record
``axiN_arvalid``       out    1       core_clk   AXI4 read address valid
``axiN_arready``       in     1       core_clk   AXI4 read address ready
``axiN_araddr``        out    57      core_clk   AXI4 read address, 128-byte aligned
``axiN_rvalid``        in     1       core_clk   AXI4 read data valid
``axiN_rready``        out    1       core_clk   AXI4 read data ready
``axiN_rdata``         in     1024    core_clk   AXI4 read data
``axiN_rresp``         in     2       core_clk   AXI4 read response
``flitN_valid``        out    1       core_clk   flit valid
``flitN_ready``        in     1       core_clk   flit accepted
``flitN_data``         out    512     core_clk   flit payload, byte k on bits 8k+7 to 8k
``flitN_last``         out    1       core_clk   last flit of a packet
``flitN_bytes``        out    6       core_clk   valid bytes of the flit, 0 meaning 64
``flitN_tag``          out    16      core_clk   tag of the descriptor
``reg_req``            in     1       cfg_clk    register request
``reg_write``          in     1       cfg_clk    1 for a write, 0 for a read
``reg_addr``           in     12      cfg_clk    byte address, bits 1 and 0 ignored
``reg_wdata``          in     32      cfg_clk    write data
``reg_ack``            out    1       cfg_clk    register acknowledge
``reg_rdata``          out    32      cfg_clk    read data, valid while ``reg_ack`` is 1
=====================  =====  ======  =========  =====================================================

Every valid/ready interface moves one transfer in each cycle in which both
are 1. An output valid, once asserted, stays asserted with its data unchanged
until the transfer is taken. Outputs do not depend combinationally on any
input.

2. Descriptors
==============

2.1 Format
----------

A descriptor is 1,024 bits, sent as four 256-bit beats in order, beat 0
first. Descriptor bit b is bit b mod 256 of beat b div 256. The fields are
listed in the following table. Signed fields are two's complement.

==========  ======  =============  ==========================================================
Bits        Width   Field          Meaning
==========  ======  =============  ==========================================================
56:0        57      base           byte address of element (0, 0, 0, 0, 0) before clipping
63:57       7       reserved       must be 0
65:64       2       size           element size: 0 is 1 byte, 1 is 2 bytes, 2 is 4 bytes
68:66       3       dims           number of dimensions less 1 (0 to 4)
71:69       3       estride        innermost element stride e less 1 (e is 1 to 8)
77:72       6       limit          payload limit in 64-byte units less 1 (64 B to 4 KB)
79:78       2       reserved       must be 0
95:80       16      tag            returned on every flit and in the completion
127:96      32      fill           fill value
255:128     128     dimension 0    see below
383:256     128     dimension 1
511:384     128     dimension 2
639:512     128     dimension 3
767:640     128     dimension 4
1023:768    256     reserved       must be 0
==========  ======  =============  ==========================================================

Each dimension d occupies 128 bits starting at bit 128(d+1), laid out as
follows (offsets within the dimension's field).

==========  ======  =============  ==========================================================
Offset      Width   Field          Meaning
==========  ======  =============  ==========================================================
31:0        32      start          signed index of the box's first element in the array
47:32       16      extent         elements of the box in this dimension, 1 to 65,535
79:48       32      bound          unsigned size of the array in this dimension
119:80      40      stride         signed distance between array elements, in elements
127:120     8       reserved       must be 0
==========  ======  =============  ==========================================================

The fields of a dimension at or above ``dims`` + 1 are not used and may hold
any value. Such a dimension acts as a dimension of extent 1, start 0,
bound 1 and stride 0.

2.2 Elements and order
----------------------

Let s be the element size in bytes, e the element stride, and n = dims + 1.
Element (i0, i1, i2, i3, i4) of the box, with 0 <= i_d < extent_d, has the
array index x_0 = start_0 + i0·e in dimension 0 and x_d = start_d + i_d in
the others. The element is in bounds when 0 <= x_d < bound_d for every used
dimension d. Its address is

    base + s·(x_0·stride_0 + x_1·stride_1 + ... + x_4·stride_4), modulo 2^57.

An in-bounds element is read from memory. An out-of-bounds element is not
read, and its s bytes are the low s bytes of ``fill``, least significant
first.

The descriptor's output is the byte string of all its elements, i0 changing
fastest, then i1 and so on, each element's bytes in address order. Its
length is s·extent_0·extent_1·...·extent_{n-1} bytes.

2.3 Invalid descriptors
-----------------------

A descriptor is invalid, and is completed with status 1 without any read or
flit, if any of the following holds:

* a reserved field of the descriptor or of a used dimension is not 0,
* ``size`` is 3,
* ``dims`` is greater than 4,
* a used dimension has an extent of 0,
* stride_0 is 0 or negative,
* ``base`` is not a multiple of s.

An invalid descriptor uses no flit and no read, and the next descriptor of
its port is processed normally.

2.4 Posting
-----------

A beat moves when ``desc_valid`` and ``desc_ready[desc_port]`` are both 1.
The four beats of one descriptor carry the same ``desc_port`` and must not be
interleaved with beats of another descriptor; idle cycles between them are
allowed. ``desc_last`` is 1 on the fourth beat and 0 on the others.

``desc_ready[N]`` is 1 while port N has a free descriptor slot or is in the
middle of a descriptor. Each port has its own 16 slots, so a port whose
output is stalled refuses only its own descriptors. A slot is taken by the
first beat and freed when the port's box clip unit starts work on the
descriptor. ``desc_ready[N]`` is also 0 while bit N of ``CTRL.port_enable`` is
0 (a descriptor already in progress still completes its beats), and while the
engine is in reset.

Descriptors of one port are processed in the order in which they were
posted. Descriptors of different ports are independent.

3. Packets
==========

The output of a descriptor is cut into packets of ``limit`` + 1 64-byte
units, the last packet taking the remainder. A packet is sent as flits of 64
bytes, and every packet starts on a new flit. Byte k of the packet travels in
flit k div 64, at byte lane k mod 64. Every flit but the last of the last
packet is full. The last flit of the last packet holds the remaining 1 to 64
bytes in its low lanes, with the unused lanes at 0.

``flitN_last`` is 1 on the last flit of each packet. ``flitN_bytes`` gives the
number of valid bytes, 0 meaning 64. ``flitN_tag`` is the descriptor's tag on
every flit. Packets of one port follow the order of the port's descriptors.
A port sends a packet only once all of its bytes are held in the port's
staging buffer, so a packet is never interrupted by missing data, only by
``flitN_ready``.

The first flit of a packet leaves at most 6 cycles after the packet becomes
ready in the staging buffer, as the link layer's credits assume, unless the
packet waits for room for its completion (section 4).

4. Completions
==============

Each descriptor produces exactly one completion record on ``cpl_data``, with
``cpl_valid`` and ``cpl_ready`` as a valid/ready pair.

==========  ======  =============  ==========================================================
Bits        Width   Field          Meaning
==========  ======  =============  ==========================================================
15:0        16      tag            the descriptor's tag
17:16       2       port           the descriptor's port
19:18       2       status         0 OK, 1 invalid descriptor, 2 SLVERR seen, 3 DECERR seen
31:20       12      reserved       0
==========  ======  =============  ==========================================================

A valid descriptor completes after its last flit has been accepted. Its
status is 3 if any of its reads returned DECERR, else 2 if any returned
SLVERR, else 0. Elements from a beat with an error response are sent as
the beat delivered them.

Completions of one port's valid descriptors are in posting order. An invalid
descriptor is completed by the box clip unit as soon as it is found, so its
completion can arrive ahead of those of earlier valid descriptors of its
port. The order of completions between ports is free.

The block holds a few completions of each port that have not yet been
accepted on the completion port. While they fill the block's places, the
last packet of the port's next descriptor waits before its first flit, so a
port held up by its completions stops between packets and never inside one.

5. AXI4 read ports
==================

Each port reads memory over its own AXI4 read channel. Every read is a
single beat of 128 bytes at a 128-byte aligned address (ARLEN 0, ARSIZE 7,
ARBURST INCR, one ID), so those signals are not present. Byte k of
``axiN_rdata`` (bits 8k+7 to 8k) is memory byte ``axiN_araddr`` + k.
Responses must return in the order of the reads. ``axiN_rresp`` is 0 (OKAY)
or 1 (EXOKAY, taken as OKAY), 2 (SLVERR) or 3 (DECERR). A port has at most
256 reads outstanding.

The reads of a descriptor follow its in-bounds elements in output order,
one read each time that sequence enters a 128-byte window, so a read is
issued only for a window that holds at least one in-bounds element of the
descriptor. Two elements that follow each other in the sequence and lie in
the same window share one read, unless one of the following lies between
them in the output, in which case the window is read again:

* a row that is all fill,
* more than 128 bytes of trailing fill of the first element's row,
* more than 128 bytes of leading fill of the second element's row.

A descriptor's first read is always issued, even when the previous
descriptor's last read fetched the same window, so data written to memory
between two descriptors is always seen.

The NoC must discard every outstanding read response of a port while
``core_rst_n`` is asserted, so that no response to a read issued before a
reset is delivered after it. ``axiN_rready`` is 0 during reset.

6. Throughput
=============

The slice merges two 32-byte sectors a cycle (``SECTORS`` = 2). Each port
can then send one full flit per cycle (800 Gb/s) when all of the following
hold:

* the read latency is at most 255 cycles and the NoC returns one beat a
  cycle,
* dimension 0 rows are dense (e and stride_0 are 1), sector aligned (their
  in-bounds bytes start and end on 32-byte boundaries), 64 bytes or longer
  and without fill, and either
  consecutive rows continue each other in memory or each row touches no
  more 128-byte windows than it has 64-byte units,
* descriptors of all four ports average at least 1 KB, since the descriptor
  port carries one descriptor every four cycles,
* no packet is longer than the eight packets before it on its port
  together,
* the flit output is always ready.

A port meets the packet condition when all its descriptors have the same
payload limit and each is at least 1 KB long, whatever the limit. Where
the limit changes from one descriptor to the next, a packet longer than
the eight before it together costs the port one cycle for every 64 bytes
of the difference. With a limit drawn from 64 B to 4 KB for each
descriptor of 1 to 4 KB, a port ran at 756.0 to 762.4 Gb/s (run record
R23). The first packet on a port that is longer than any before it also
waits once for the difference, so a 4 KB limit gave 798.8 Gb/s over a
window of 2,000 cycles.

Rows that continue each other in memory are joined into one stream of
reads, so only a descriptor's first and last window can be partly used, and
contiguous rows that are not sector aligned come within a few percent of
line rate (the testbench reports ``unaligned_gbps`` for such a workload).
The RTL falls short of line rate for strided rows whose windows hold an odd
number of their sectors, for descriptors whose first window holds one
sector, and for descriptors of fewer than 11 rows of 128 bytes that each
cross a window boundary, as the Pitohui-TCE specification gives in
section 3.1.
Clipped rows, whose fill is merged in steps of its own, run below line rate.

A strided row that touches more 128-byte windows than it has 64-byte units
(a 64 to 127 byte row that crosses a window boundary is the common case)
cannot be carried at line rate by one 1,024-bit read channel. That case is a
limit against the 800 Gb/s requirement, and its rate is reported by the
testbench.

7. Register port
================

7.1 Handshake
-------------

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata``
and then raises ``reg_req``, holding them until ``reg_ack`` rises. The engine
raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid for a
read. The master then lowers ``reg_req``, and the engine lowers ``reg_ack``.
A new request may start once ``reg_ack`` is 0. Reads of an unmapped address
return 0, and writes to it are ignored.

7.2 Registers
-------------

The registers live in the core clock domain. The table lists them.

=======  ============  ======  ========  =======================================================
Offset   Name          Access  Reset     Function
=======  ============  ======  ========  =======================================================
0x000    ID            RO      54434501  block identifier
0x004    CTRL          RW      0000000F  bits 3:0 port_enable, bit 8 clock_on, other bits read 0
0x008    STATUS        RO      0         bits 3:0 port busy
0x00C    SCRATCH       RW      0         no function
0x010    DONE0         RO      0         descriptors of port 0 completed, wraps at 2^32
0x014    DONE1         RO      0         descriptors of port 1 completed
0x018    DONE2         RO      0         descriptors of port 2 completed
0x01C    DONE3         RO      0         descriptors of port 3 completed
0x020    ERRORS        RO      0         completions with a status other than 0
=======  ============  ======  ========  =======================================================

``CTRL.clock_on`` forces every root clock gate open. ``STATUS`` bit N is 1
from the first beat of a descriptor of port N until the completion of every
descriptor of port N posted so far has been accepted. A completion is
counted in ``DONE`` and ``ERRORS`` one cycle after it is accepted on the
completion port, which no register read can observe. A register write from the port that meets a counter
update in the same cycle is ignored for read-only registers, and a write to
``CTRL`` takes effect for descriptors whose first beat moves after the write
is acknowledged.

8. Clocks and resets
====================

``core_clk`` and ``cfg_clk`` are asynchronous. Both resets are asynchronous
inputs, active low, synchronized inside the engine. The engine enters reset
at most 10 cycles of the reset's clock after the input falls, and leaves it
at most 10 cycles after the input rises. A reset input must stay low for at
least 16 cycles of its clock.

A core reset (``core_rst_n`` low with ``cfg_rst_n`` high) clears every
descriptor, read, packet and completion in flight and returns the registers
to their reset values. During it ``desc_ready``, ``cpl_valid``,
``axiN_arvalid``, ``axiN_rready`` and ``flitN_valid`` are 0. A flit stream is
cut at the reset without a last flit. A register request that is open
during a core reset is held until the reset ends and then carried out.

A register access that the core domain has finished before a core reset
keeps its result, and its acknowledge can come during the reset. One not
yet started is carried out after the reset.

A register port reset (``cfg_rst_n`` low with ``core_rst_n`` high) leaves the
engine and its registers running. ``reg_ack`` is 0 during it and the request
in progress is abandoned. An access already started in the core domain is
completed there, so a write is either done once or not at all. A request
that is still high when the reset ends is carried out as a new one.

After either reset ends, no port accepts a transfer until the logic behind it
has left reset, and a transfer offered in the first cycle after that is
handled normally.

9. Test
=======

``scan_en`` at 1 shifts 40 scan chains from ``scan_in`` to ``scan_out``, with
both clocks at 100 MHz. Each chain holds the flip-flops of one clock. During
functional operation ``scan_en`` is 0 and ``scan_in`` is ignored.
