.. ==========================================================================
.. partitions.rst -- links between the top and its partitions
.. ==========================================================================

===============================
Pitohui-TCE partition links
===============================

The top connects one box clip partition (``tce_clip``, instance ``u_clip``)
to four port slices (``tce_slice``, ``u_slice0`` to ``u_slice3``). Every link
between levels is a valid/credit link with a register at each end, so the
top can add pipeline stages without changing a partition. This document
fixes the ports and formats of those links.

1. Common rules
===============

A sender holds a credit counter that resets to 0. The receiver returns one
credit by a one-cycle pulse on the link's credit wire, and after leaving
reset it returns its initial credits, one a cycle. The sender sends one
transfer for each credit. The receiver's buffer holds at least the initial
credits, which cover the link's round trip. Credit counters and link input
registers run on the partition's ungated clock, so a credit that returns
while the partition's root clock gate is closed is never lost.

Each partition takes the synchronized core reset as ``rst_n`` (active low,
synchronous), from the top, and every partition, the top's own port units
and the top's link pipeline stages receive it through the same number of
register stages. The link stages take a branch of their own along the north
strip, so that no reset wire crosses more than about 250 um in a cycle. Each
partition's root clock gate is enabled while ``rst_n`` is 0, by a flip-flop
that the gate does not clock, and inside the partition the reset is held for
at least four cycles after the gate opens. ``ctl_clock_on`` is a static
control from ``CTRL.clock_on``.

2. Descriptor link (top to clip)
================================

========================  ====  =====  ==============================================
Port of ``tce_clip``      Dir   Width  Function
========================  ====  =====  ==============================================
``desc_valid``            in    1      beat valid
``desc_port``             in    2      destination port
``desc_data``             in    256    beat, as on the top's descriptor port
``desc_last``             in    1      last beat of the descriptor
``desc_credit``           out   4      one pulse on bit N frees one slot of port N
========================  ====  =====  ==============================================

The credit unit is one descriptor slot. The clip returns 16 initial credits
on each bit. The top's ``tce_desc_link`` takes a slot on a descriptor's first
beat and passes the four beats unchanged and in order.

3. Row link (clip to slice N)
=============================

=========================  =======================  ====  =====  ========================================
Port of ``tce_clip``       Port of ``tce_slice``    Dir   Width  Function
=========================  =======================  ====  =====  ========================================
``rowN_valid``             ``row_valid``            c>s   1      row valid
``rowN_addr``              ``row_addr``             c>s   57     address of the row's first in-bounds element
``rowN_fill``              ``row_fill``             c>s   1      the whole row is fill
``rowN_last``              ``row_last``             c>s   1      last row of the descriptor
``rowN_credit``            ``row_credit``           s>c   1      one row credit
``rowN_hdr_valid``         ``row_hdr_valid``        c>s   1      header word valid
``rowN_hdr_data``          ``row_hdr_data``         c>s   16     header word
``rowN_hdr_credit``        ``row_hdr_credit``       s>c   1      one header word credit
=========================  =======================  ====  =====  ========================================

The slice returns 16 initial row credits and 32 initial header credits.

The clip's row link registers reset to 0 together with their valid bits and
load only with a transfer. Between transfers ``rowN_addr``, ``rowN_fill`` and
``rowN_last`` keep the last row sent, or 0 when no row has been sent since
reset, and ``rowN_hdr_data`` keeps the last header word in the same way. The
long wires of a row link then switch only when a row or a header word is
sent, including while the walker waits for credits.

Each valid descriptor is sent as a header of 14 words, word 0 first, followed
by its rows in order, the last with ``row_last`` set. A header may be sent
while the rows of the previous descriptor are still running, so the slice
pairs the rows with the oldest header whose rows have not ended. An invalid
descriptor sends neither. Word k of the header is bits 16k+15 to 16k of
the 224-bit header H below.

=========  =====  ==========  ===============================================================
Bits       Width  Field       Meaning
=========  =====  ==========  ===============================================================
15:0       16     lead        fill elements ahead of the in-bounds elements of each row (L)
31:16      16     count       in-bounds elements of each row (N)
47:32      16     trail       fill elements after them (T); L + N + T = extent_0
104:48     57     step        bytes between consecutive in-bounds elements, s·e·stride_0 (S)
161:105    57     span        (N - 1)·S + s when N > 0, else 0
193:162    32     fill        fill value
195:194    2      size        element size code
201:196    6      limit       payload limit in 64-byte units less 1
217:202    16     tag         descriptor tag
223:218    6      reserved    0
=========  =====  ==========  ===============================================================

A row with ``row_fill`` at 0 is L fill elements, then N elements read at
``row_addr`` + k·S for k from 0 to N - 1, then T fill elements. A row with
``row_fill`` at 1 is L + N + T fill elements and ``row_addr`` is not used.
``row_fill`` is 1 when any outer index of the row is out of bounds, and for
every row when N is 0.

4. Completion link (slice or clip to top)
=========================================

======================  ====  =====  ==============================================
Port of the partition   Dir   Width  Function
======================  ====  =====  ==============================================
``cpl_valid``           out   1      completion record valid
``cpl_data``            out   32     completion record, as on the top's port (in a
                                     slice's record bits 17:16 are not used, the top
                                     puts in the slice's index)
``cpl_credit``          in    1      one completion credit
======================  ====  =====  ==============================================

The top's ``tce_cpl_link`` returns 4 initial credits to each of its five
sources and merges them round-robin onto the completion port. The clip sends
the completions of invalid descriptors, and each slice those of its valid
descriptors.

The clip's completion register resets to 0 together with ``cpl_valid`` and
loads only with a record, as its row link registers do, so between records
``cpl_data`` keeps the last record sent, or 0 when none has been sent since
reset.

5. AXI and flit ports (slice)
=============================

A slice has the top's ``axiN_`` and ``flitN_`` ports without the index
(``axi_arvalid``, ``flit_data`` and so on). They are registered in the
slice, and the top holds only their buffers.

6. Control, clock and test
==========================

=======================  ====  =====  ======================================================
Port                     Dir   Width  Function
=======================  ====  =====  ======================================================
``core_clk``             in    1      core clock
``rst_n``                in    1      synchronized core reset, active low, synchronous
``ctl_clock_on``         in    1      keep the root clock gate open
``scan_en``              in    1      scan shift enable
``scan_in``              in    8, 4   scan inputs (slice 8, clip 4)
``scan_out``             out   8, 4   scan outputs, tied to 0 in the RTL until stitching
=======================  ====  =====  ======================================================

The top's ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` belong to slice N,
bits 35 to 32 to the clip and bits 39 to 36 to the top's own chains.
