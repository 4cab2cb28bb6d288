.. ==========================================================================
.. integration.rst -- what chip integration provides and receives
.. ==========================================================================

===============================
Pitohui-TCE integration notes
===============================

Pitohui-TCE is a hardened block of 885.728 x 239.712 um in ASAP7, with pins on its
north, south and west edges. Its east edge abuts the NIC's transport block
and has no pins. It runs on a 1.5625 GHz engine clock and a 200 MHz register
port clock, and has about 355,000 placed cells and 44 SRAM macros. Its ports and
their behaviour are specified in the Pitohui-TCE interface specification,
and its floorplan and budgets in the Pitohui-TCE specification. These notes
give what the chip must provide and what it can rely on.

1. Outline and pins
===================

The pins are grouped by edge as the following table shows, with x measured
from the west edge of the block.

=========  ===============================================  ============================
Edge       Ports                                            Position
=========  ===============================================  ============================
North      ``axiN_``                                        above slice N, x = 29.952 +
                                                            183.744N to 205.952 +
                                                            183.744N um
South      ``flitN_``, ``core_clk``                         ``flitN_`` below slice N, same
                                                            x range; ``core_clk`` at
                                                            x = 393.568 um, between
                                                            slice 1 and slice 2
West       ``desc_``, ``cpl_``, ``reg_``, ``cfg_clk``,      full height
           resets and scan
East       none                                             abuts the transport block
=========  ===============================================  ============================

No pin lies on the north or south edge above or below the clip partition,
which takes the east 118.496 um of the block.

2. Clocks
=========

The block takes ``core_clk`` in the middle of its south edge and ``cfg_clk``
at its west edge, listed in the following table.
They are asynchronous to each other, and neither is divided inside the
block.

=============  ============  ============  ===================  =================
Clock          Function      Shift         Setup uncertainty    Hold uncertainty
=============  ============  ============  ===================  =================
``core_clk``   1.5625 GHz    100 MHz       20 ps                8 ps
``cfg_clk``    200 MHz       100 MHz       150 ps               8 ps
=============  ============  ============  ===================  =================

Inside the block, the insertion delay from the ``core_clk`` pin to any
register is at most 650 ps and the skew at most 120 ps. The timing views of
the top include that delay in their arcs from the clock pin. Every flip-flop of the block has a
synchronous reset, so both clocks must run while a reset is asserted.

3. Resets
=========

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and
synchronized inside the block. Either may be asserted alone, and no order
between them is required. Each must stay low for at least 16 cycles of its
own clock, with that clock running, and the block enters and leaves reset
within 10 cycles of its clock after the input changes. At power-up both are
asserted.

After a core reset the block raises ``desc_ready[N]`` only once port N can
take a descriptor, and a beat offered in the first cycle after that is taken
normally. A register request that is open during a core reset is held and
carried out when the reset ends. A register port reset abandons the request
in progress and leaves the engine running (interface specification, section
8).

4. NoC read ports
=================

Each port N reads memory over ``axiN_`` with single-beat reads of 128 bytes
at 128-byte aligned addresses and one AXI ID. The NoC must return responses
in the order of the reads, and a port has at most 256 reads outstanding.
Full rate on a port needs a read latency of at most 256 cycles (163.84 ns),
counted from the acceptance of the read address to the acceptance of its
data, and one beat a cycle.

The NoC must discard every outstanding read response of a port while
``core_rst_n`` is asserted, so that no response to a read issued before a
reset reaches the block after it. The block holds ``axiN_arvalid`` and
``axiN_rready`` at 0 during the reset. Tying the NoC's port reset to
``core_rst_n``, or flushing the port while ``core_rst_n`` is low, meets this.

5. Flit outputs and the link layer
==================================

Each port N sends packets on ``flitN_``. The link layer's credits may assume
that the first flit of a packet is valid at most 6 cycles after the packet is
complete in the block's staging buffer. The block gives 4 (Pitohui-TCE
specification, section 5). Once a packet has started, its flits follow one a
cycle, held up only by ``flitN_ready``, which the link layer may hold low at
any time and for any length.

A core reset cuts a flit stream without a last flit. The link layer must
drop a packet that is cut in this way.

6. Port timing
==============

The constraints of the block assume the outside delays in the following
table, at the slow corner (SS, 0.63 V, 100 °C), for inputs and outputs
alike. The minimum outside delay is 0. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 5 fF. The paths of the chip to and
from these ports must fit in the stated delays.

===============  =============  ================  ===================
Ports            Clock          Outside delay     Counterpart
===============  =============  ================  ===================
``axiN_``        ``core_clk``   250 ps            NoC
``flitN_``       ``core_clk``   290 ps            link layer
``desc_``        ``core_clk``   340 ps            descriptor source
``cpl_``         ``core_clk``   340 ps            completion sink
``reg_``         ``cfg_clk``    2.0 ns            register master
===============  =============  ================  ===================

7. Descriptor and completion ports
==================================

A descriptor is four 256-bit beats on ``desc_``, and a beat moves when
``desc_valid`` and ``desc_ready[desc_port]`` are both 1 (interface
specification, section 2.4). Each port has its own 16 slots, so a stalled
port refuses only its own descriptors. The descriptor port carries one
descriptor every 4 cycles, so full rate on all four ports needs descriptors
of at least 1 KB on average.

Each descriptor produces one completion record on ``cpl_``. Completions
that the chip does not accept are held in the block, and a completion port
held off long enough stops the ports whose completions wait.

8. Register port
================

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` (interface specification, section 7). The master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of ``reg_req``
until ``reg_ack`` rises, reads ``reg_rdata`` while ``reg_ack`` is 1, lowers
``reg_req``, and starts the next request once ``reg_ack`` has fallen. The
acknowledge follows within a few ``cfg_clk`` cycles in normal operation. A
core reset delays it until the reset has ended, so a master that times out a
request must allow for the longest core reset of the chip.

9. Scan
=======

Full scan uses 40 chains, shifted with ``scan_en`` at 1 and both clocks at
100 MHz. Capture uses the functional clocks. ``scan_en`` must be 0 in
functional operation, when ``scan_in`` is ignored. The chains are assigned
as the following table gives, and each holds the flip-flops of one clock.

===================  ===================  =============
Bits                 Level                Clock
===================  ===================  =============
8N to 8N + 7         slice N (u_sliceN)   ``core_clk``
32 to 35             clip (u_clip)        ``core_clk``
36 to 38             top                  ``core_clk``
39                   top                  ``cfg_clk``
===================  ===================  =============

The chains of a slice hold 2,963 or 2,964 flip-flops, those of the clip
3,910 or 3,911, chains 36 to 38 of the top 732 or 733 and chain 39 holds 81,
in the placed netlists of run record R06. The lengths of the hand-off
netlists are given with them.

10. Hand-off views
==================

The Makefile builds the views in the following table for each level. They
are build outputs and are not kept in the repository.

===========================  =======================================================
View                         Contents
===========================  =======================================================
GDS                          layout, with the macros merged
LEF                          abstract of the level, with its pins and blockages
Liberty                      timing views at the slow and the fast corner
netlist                      scan-inserted gate-level Verilog
SPEF                         extracted parasitics
SDC                          constraints of the ``func`` and ``shift`` modes
===========================  =======================================================

The levels are ``tce_slice``, ``tce_clip`` and ``tce_top``. The views of
``tce_slice`` serve all four instances, which stand in R0 at
x = 29.952 + 183.744N um, y = 12.096 um. The SRAM macros have typical
Liberty only, so timing into and out of them in every view is an estimate.
The views of ``tce_slice`` and ``tce_clip`` have been written from their
routed databases (run record R04). The top is not yet routed, so it has no
views, and no level is signed off.

11. Second revision
===================

The second revision cedes a full-height strip of 17.8 um at the east edge
to the transport block. The block becomes 867.928 x 239.712 um, and the
transport block may extend to x = 867.928 um. Every pin on the north, south
and west edges keeps its coordinates, layer and shape, the east edge still
has no pin, and the ports are unchanged. The views of ``tce_slice`` are the
same files as in the first revision, with bit-identical GDS, while those of
``tce_clip`` and ``tce_top`` are new. The report of the script that
compares the pins and the slice GDS of the two revisions is handed over
with the views.
