.. ==========================================================================
.. integration.rst -- what chip integration provides and receives
.. ==========================================================================

===============================
Pitohui-TCE integration notes
===============================

Pitohui-TCE is one hardened block in ASAP7, ``tce_top``, with its four port
slices and its box clip partition placed inside it. It runs on a
1.5625 GHz engine clock (``core_clk``) and a 200 MHz register port clock
(``cfg_clk``), and holds 44 SRAM macros. The first revision has 436,091
standard cells after routing (Pitohui-TCE specification, section 1.1), and
the second its own clip (68,219 cells) and top (27,727), counted from
their final layouts (run record R22). Its pins
lie on the north, south and west edges, and its east edge abuts the NIC's
transport block.

The block is delivered in two revisions. The second cedes a full-height
strip at the east edge to the transport block and keeps every signal pin
where the first revision has it. These notes give, for each revision, what
the chip must provide and what it can rely on. The ports and their
behaviour are specified in the Pitohui-TCE interface specification, and the
floorplan and budgets in the Pitohui-TCE specification. The sign-off state
of each level and revision is the one given in the table of targets and
results of the README, and is not repeated here.

1. Outline
==========

The origin is the south-west corner of the block, and the partitions stand
unrotated (R0). The outlines and places of the two revisions are given in
the following table, from the final layouts of the top of run record R19
(first revision) and run record R18 (second revision).

=========================  ================================  ================================
Item                       First revision                    Second revision
=========================  ================================  ================================
block (``tce_top``)        885.728 x 239.712 um              867.928 x 239.712 um
slice N (``u_sliceN``)     176 x 215.616 um at               unchanged
                           x = 29.952 + 183.744N um,
                           y = 12.096 um
clip (``u_clip``)          118.496 x 239.712 um at           100.696 x 239.712 um at
                           x = 767.232 um, y = 0             x = 767.232 um, y = 0
channel before the clip    10.048 um                         unchanged
east edge                  x = 885.728 um, no pins           x = 867.928 um, no pins
=========================  ================================  ================================

The second revision takes 17.8 um off the east end of the clip and of the
block, 15% of the first clip's width rounded up (Pitohui-TCE specification,
section 11.1). The transport block then abuts the block at x = 867.928 um.
The slices, the clip's west edge and everything west of it keep their
places.

2. Pins
=======

The signal pins are the same in both revisions, by name, layer, shape and
place. The comparison of the two tops found none of the 6,958 signal pins
moved and none on the east edge of the second revision (run record R18).
The pins are listed by edge in the following table, with the positions of
their centres as the abstracts of the tops give them.

=====  ===================================  ======  =====  ==============================================
Edge   Ports                                Pins    Layer  Position (um)
=====  ===================================  ======  =====  ==============================================
North  ``axiN_``                            1,087   M5     x = 32.172 + 183.744N to 191.340 + 183.744N,
                                            a port         over slice N
South  ``flitN_``                           537     M5     x = 32.076 + 183.744N to 194.028 + 183.744N,
                                            a port         under slice N
South  ``core_clk``                         1       M5     x = 393.564, between slice 1 and slice 2
West   ``cpl_``                             34      M4     y = 2.268 to 19.116
West   ``desc_``                            264     M4     y = 19.644 to 154.092
West   ``reg_``                             79      M4     y = 154.620 to 194.508
West   ``cfg_clk``, ``cfg_rst_n``,          3       M4     y = 195.036, 195.516 and 196.044
       ``core_rst_n``
West   ``scan_en``, ``scan_in``,            81      M4     y = 196.572 to 237.468
       ``scan_out``
East   none
=====  ===================================  ======  =====  ==============================================

A pin on M5 is 24 nm wide and 84 nm deep, and a pin on M4 is 84 nm deep and
24 nm tall. No pin lies over or under the clip. Every signal port of the
top is registered in the partition or port unit behind it, and the top
holds only its buffer (Pitohui-TCE specification, section 1.3).

3. Layers and supply grid
=========================

3.1 Layers
----------

The layers of each level are given in the following table, from the flow's
settings of the levels. The second revision uses the same layers.

==================  ============  ============  ======================================  ==============
Level               Signals       Clock tree    Supply grid                             Supply pins
==================  ============  ============  ======================================  ==============
slice and clip      M2 to M6      M4 to M6      M1 and M2 rails, M5 and M6 straps       M6 straps
top                 M2 to M7      M4 to M7      M1 and M2 rails, M7, M8 and M9 straps   M9 straps
==================  ============  ============  ======================================  ==============

M1 is left to the cells. The partitions own M1 to M6 over their area, so
the top's east-west nets run in its 12 um strips along the north and south
edges, and its nets cross the partitions only on M7, which is vertical
(Pitohui-TCE specification, section 8.5). The top's grid joins the
partitions' M6 straps from M7.

The abstract of the top blocks M1 to M9 over the whole outline. The chip
therefore routes no signal across the block and joins its own grid to the
block's M9 supply pins from above. The requirements give the top M1 to M7,
so its M8 and M9 straps and its M9 supply pins are a miss, listed in
``signoff/pending``: a grid that ended on M7 left each supply net in two
parts, because the clip spans the block's full height (run record R28).

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are full-height straps on M9. Regular straps are
1.6 um wide on a pitch of 21.6 um, each ``VSS`` strap 1.6 um west of its
``VDD`` strap. Narrower straps of 0.48 um, 80 nm apart with ``VSS`` to the
west, stand over the middles of the partitions' supply pins, where the
current of each partition leaves it (run record R19). The positions follow
each revision's outline and are not kept between the revisions, as the
following table gives from the abstracts of the two tops.

==============================  ==================================  ==================================
Item                            First revision                      Second revision
==============================  ==================================  ==================================
regular straps, ``VSS``,        41, 41                              41, 40
``VDD``
west edges of the first         12.08 and 15.28 um                  1.6 and 4.8 um
``VSS`` and ``VDD`` straps
west edges of the narrow        117.704, 301.448, 303.688,          117.704, 119.944, 301.448,
``VDD`` straps                  485.192, 668.936, 671.176,          485.192, 487.432, 668.936,
                                826.228 and 828.468 um              817.32 and 819.56 um
==============================  ==================================  ==================================

The abstracts also mark as supply pin shapes the west ends of the top's M1
and M2 rails and of its M8 straps, at x = 0. The grid's own pins are the
M9 straps, and the chip's grid must take the positions from the abstract of
the revision that it places.

The static drop of the top is 0.835% on ``VDD`` and 1.004% on ``VSS`` in
the first revision's sign-off run, and 0.655% on ``VDD`` and 1.021% on ``VSS`` in the second revision's,
within the top's 1.5% share of the 2.5% limit (run record R30). The worst
``VSS`` drop lies at slice 0's supply pin, where the partition's whole
current enters. Each partition keeps within its 1.0% share (run records
R28 and R29). In the second revision the clip's drop is 0.36% on ``VDD``
and 0.32% on ``VSS`` (run record R18). These drops rest on the power of
the partitions, which includes that of the macros, and are estimates
(section 9).

4. Clocks and resets
====================

4.1 Clock entry
---------------

``core_clk`` enters on the south edge between slice 1 and slice 2, and
``cfg_clk`` on the west edge (section 2). They are asynchronous to each
other, and neither is divided inside the block. The requirements put the
clocks on the west edge, so ``core_clk`` on the south edge is a miss,
listed in ``signoff/pending`` with the figures that a west pin gave (run
record R28). Their constraints are given in the following table, the same
in both revisions.

=============  ============  ============  ===================  =================
Clock          Function      Shift         Setup uncertainty    Hold uncertainty
=============  ============  ============  ===================  =================
``core_clk``   1.5625 GHz    100 MHz       20 ps                8 ps
``cfg_clk``    200 MHz       100 MHz       150 ps               8 ps
=============  ============  ============  ===================  =================

Inside the block, ``core_clk`` runs from its pin along a trunk in the south
strip to the partitions' clock pins. The insertion delay from the pin to
the registers and the skew across both levels are given in the following
table. The limits are 650 ps and 120 ps.

==================  ===========================  ===========================
Corner              First revision (R30)         Second revision (R30)
==================  ===========================  ===========================
SS                  548.7 ps, skew 85.5 ps       554.9 ps, skew 94.5 ps
FF                  382.7 ps, skew 86.5 ps       385.5 ps, skew 76.8 ps
==================  ===========================  ===========================

The top's own registers are aimed midway between the mean register arrival
of the slices and that of the clip. After routing, slices 0 and 1's clock
pins stand 16 to 28 ps after the other partitions' pins at SS in the first
revision, and slice 2's 23 to 31 ps in the second, over the plan's 25 ps
between pins, which is listed in ``signoff/pending``.

The top's timing views count their port arcs from the clock pin, with this
delay inside them, and give it as the clock tree path of ``core_clk``.

4.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and enter
two-stage synchronizers in the west region. Either may be asserted alone,
and no order between them is required. Each must stay low for at least 16
cycles of its own clock, and the block enters and leaves reset within 10
cycles of that clock after the input changes (interface specification,
section 8). Every flip-flop past the synchronizers has a synchronous reset,
so both clocks must run while a reset is asserted. At power-up both resets
are asserted. The wire from each reset pin to its first synchronizer stage
is bounded to 640 ps.

After a core reset the block raises ``desc_ready[N]`` only once port N can
take a descriptor, and a beat offered in the first cycle after that is
taken normally. A register request that is open during a core reset is held
and carried out when the reset ends. A register port reset abandons the
request in progress and leaves the engine running.

5. Port timing
==============

The constraints of the top assume the outside delays in the following
table, in both revisions and for inputs and outputs alike. They count from
the mean clock arrival at the top's own registers (Pitohui-TCE timing
budgets, section 1). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs load 5 fF. The paths of the chip to and from these ports must fit
in the stated delays.

=========================  ============  ===================  =========  ===================
Ports                      Clock         Outside delay        Minimum    Counterpart
=========================  ============  ===================  =========  ===================
``axiN_``                  ``core_clk``  250 ps               0          NoC
``flitN_``                 ``core_clk``  290 ps               0          link layer
``desc_``, ``cpl_``        ``core_clk``  340 ps               0          descriptor source,
                                                                         completion sink
``reg_``                   ``cfg_clk``   2.0 ns               0          register master
``scan_in``, ``scan_out``  ``core_clk``  50 ps in ``func``,   0          tester
                                         2.0 ns in ``shift``
=========================  ============  ===================  =========  ===================

Bit 39 of ``scan_in`` and ``scan_out`` is timed against ``cfg_clk``. In the
``func`` mode only the hold of the scan ports is checked, because
``scan_en`` is 0 there and the wires to the partitions have no register
(Pitohui-TCE timing budgets, section 2). The timing views are written at
three corners: SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and FF (0.77 V,
0 °C). The port budgets of the partitions, which their own views assume,
are given in the Pitohui-TCE timing budgets, section 3.5, and are the same
in both revisions.

6. Port behaviour
=================

6.1 NoC read ports
------------------

Each port N reads memory over ``axiN_`` with single-beat reads of 128 bytes
at 128-byte aligned addresses and one AXI ID. The NoC must return responses
in the order of the reads, and a port has at most 256 reads outstanding.
Full rate on a port needs a read latency of at most 255 cycles (163.2 ns),
counted from the acceptance of the read address to the acceptance of its
data, and one beat a cycle (Pitohui-TCE specification, section 3.2).

The NoC must discard every outstanding read response of a port while
``core_rst_n`` is asserted, so that no response to a read issued before a
reset reaches the block after it. The block holds ``axiN_arvalid`` and
``axiN_rready`` at 0 during the reset. Tying the NoC's port reset to
``core_rst_n``, or flushing the port while ``core_rst_n`` is low, meets
this.

6.2 Flit outputs
----------------

Each port N sends packets on ``flitN_``. The link layer's credits may assume
that the first flit of a packet is valid at most 6 cycles after the packet
is complete in the block's staging buffer, unless the packet waits for its
completion (section 6.3). The largest count over every testbench run is 4
cycles (run record R17). Once a packet has started, its flits follow one a
cycle, held up only by ``flitN_ready``, which the link layer may hold low
at any time and for any length. A core reset cuts a flit stream without a
last flit, and the link layer must drop a packet that is cut in this way.

6.3 Descriptors and completions
-------------------------------

A descriptor is four 256-bit beats on ``desc_``, and a beat moves when
``desc_valid`` and ``desc_ready[desc_port]`` are both 1 (interface
specification, section 2.4). Each port has its own 16 slots, so a stalled
port refuses only its own descriptors. The descriptor port carries one
descriptor every 4 cycles, so full rate on all four ports needs descriptors
of at least 1 KB on average. Each descriptor produces one completion record
on ``cpl_``. Completions that the chip does not accept are held in the
block, and a completion port held off long enough stops the ports whose
completions wait. Such a port stops before the first flit of a descriptor's
last packet, so a packet that has started is never held by the completion
port.

6.4 Register port
-----------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` (interface specification, section 7). The master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of ``reg_req``
until ``reg_ack`` rises, reads ``reg_rdata`` while ``reg_ack`` is 1, lowers
``reg_req``, and starts the next request once ``reg_ack`` has fallen. A core
reset delays the acknowledge of a request that the core domain has not
finished until the reset has ended, so a master that times out a request
must allow for the longest core reset of the chip.

7. Scan
=======

Full scan uses 40 chains, shifted with ``scan_en`` at 1 and both clocks at
100 MHz. Capture uses the functional clocks. ``scan_en`` must be 0 in
functional operation, when ``scan_in`` is ignored. The chains are assigned
as the following table gives, and each holds the flip-flops of one clock.
The lengths were counted along the scan inputs in the hand-off netlists of
each level and are the same in both revisions, because the second revision
keeps the order of every chain (run record R18).

=====================  ===================  =============  ======================
Bits                   Level                Clock          Flip-flops a chain
=====================  ===================  =============  ======================
8N to 8N + 2,          slice N (u_sliceN)   ``core_clk``   2,975
8N + 4 to 8N + 6
8N + 3, 8N + 7         slice N (u_sliceN)   ``core_clk``   2,976
32 to 34               clip (u_clip)        ``core_clk``   3,910
35                     clip (u_clip)        ``core_clk``   3,911
36 to 38               top                  ``core_clk``   723
39                     top                  ``cfg_clk``    81
=====================  ===================  =============  ======================

8. Hand-off views
=================

8.1 Files
---------

``make handoff`` writes the first revision's views into
``build/LEVEL/handoff/`` for the levels ``tce_slice``, ``tce_clip`` and
``tce_top``. ``make rev2-handoff`` writes the second revision's into
``build/revision2/LEVEL/handoff/`` for ``tce_clip`` and ``tce_top``. The
second revision reuses the first revision's slice folder as it is, with a
bit-identical slice GDS (run record R18). The files of each folder are
given in the following table. They are build outputs and are not kept in
the repository.

==============================  =========================================================
File                            Contents
==============================  =========================================================
``LEVEL.gds``                   layout with the cells and macros merged, and for the top
                                the slices and the clip
``LEVEL.v``                     scan-inserted gate-level netlist
``LEVEL.lef``                   abstract, with the pins and the blocked layers
``LEVEL_ss.lib``, ``_tt``,      timing views at the three corners
``_ff``
``LEVEL_ss.spef``, ``_tt``,     extracted parasitics of each corner
``_ff``
``LEVEL.func.sdc``,             constraints of the ``func`` and ``shift`` modes, as the
``LEVEL.shift.sdc``             routed design reads them
``records.txt``                 run records of the revision and the commit that wrote the
                                folder
``manifest.txt``                SHA-256 of every other file
==============================  =========================================================

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics. The views of ``tce_slice`` serve all four
instances. The script that compares the pins and the slice GDS of the two
revisions runs with ``make check-pins-unmoved``.

8.2 Run records
---------------

``records.txt`` names the commit from which the folder was written, marked
``-dirty`` when the tree had changes, and the run records that produced the
revision's views by number and title. The records of each revision are
given in the following table. The lists are kept beside the hand-off rules,
in the Makefile for the first revision and in the second revision's make
file for the second.

========  ======  ===========================================================  ===========================
Revision  Record  Title                                                        Produced
========  ======  ===========================================================  ===========================
first     R15     Integrated build and whole sign-off runs                     slice and clip layouts
first     R19     Top closure: supply drop, V6 spacing, clock pin and ports    top layout
first     R20     Closing whole sign-off runs                                  closing sign-off runs
first     R22     Second revision closure and release runs                     release runs
first     R24     Hold trim and closing runs                                   top layout
first     R25     Edge straps and closing runs                                 top layout, closing runs
first     R28     Mended slice RTL and checks held to the requirements         slice and top layouts
first     R29     The tops' clock balanced to the mended slice, and sign-off   top layout, sign-off runs
first     R30     The tops' IR drop, port references on extracted wires, and   top layout, sign-off runs
                  margins
second    R18     Second revision with the east strip ceded                    clip and top layouts
second    R22     Second revision closure and release runs                     layouts, release runs
second    R24     Hold trim and closing runs                                   top layout
second    R25     Edge straps and closing runs                                 top layout, closing runs
second    R28     Mended slice RTL and checks held to the requirements         top layout
second    R29     The tops' clock balanced to the mended slice, and sign-off   top layout, sign-off runs
second    R30     The tops' IR drop, port references on extracted wires, and   top layout, sign-off runs
                  margins
========  ======  ===========================================================  ===========================

The second revision's slice is the first revision's folder, with that
revision's list. A record that is not yet written when a folder is built
is listed by its number as not yet written, and the folder is written
again once the record stands in the repository.

9. Estimates
============

Every macro has a typical-only Liberty view, so the figures that rest on
those views are estimates. They are the following:

* timing at SS and FF on every path into or out of a macro, in the timing
  views of the partitions and the top and in every slack that counts such
  a path
* the power of each level with its macros, such as the top's 769.3 mW at
  sign-off, which counts its partitions (run record R20), and the second
  revision clip's 44.8 mW at sign-off (run record R22)
* the static drops of section 3.2, which feed the power of the partitions
  into the grid

The outline, the pins, the layers, the grid and the scan chains do not
rest on the macros' views.
