.. ==========================================================================
.. timing.rst -- clocks, port budgets and clock budget division
.. ==========================================================================

============================
Pitohui-TCE timing budgets
============================

Pitohui-TCE is timed at three levels, the top (``tce_top``), the port slice
(``tce_slice``) and the box clip partition (``tce_clip``), each in a
functional mode (``func``) and a scan shift mode (``shift``). Every level
has its own constraints for each mode, and the two modes of a level share
all but their periods and the value of ``scan_en``. Times are given in ps
and capacitances in fF, as the ASAP7 libraries use them. The budgets are
allocations, and the cell delays quoted for them are read from the kit's
tables. None of the figures is a measurement of this design's layout.

1. Clocks and modes
===================

The engine has two clocks, which are asynchronous to each other. The table
gives their constraints in each mode. ``cfg_clk`` exists at the top only.

===========  =====  =========  ===================  ==================
Clock        Mode   Period     Setup uncertainty    Hold uncertainty
===========  =====  =========  ===================  ==================
core_clk     func   640        20                   8
cfg_clk      func   5,000      150                  8
core_clk     shift  10,000     20                   8
cfg_clk      shift  10,000     150                  8
===========  =====  =========  ===================  ==================

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.
With the Tcl variable ``scan_en_free`` set to 1, the ``func`` constraints
leave ``scan_en`` free, so that a flow can also repair hold on the paths
through the scan enable. The paths from one scan flip-flop to the SI pin of
the next are timed in ``func`` either way, because the SI arcs of the ASAP7
scan flip-flops do not depend on SE.

Cells and nets are derated by 5% early and late. The SRAMs have a typical
view only and take 10% on their cell delays. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF. Timing views of a partition
are written with the Tcl variable ``timing_view`` set to 1, which leaves out
the driving cells, because a driving cell on the clock port would be
counted into every arc of the view. Until the clock tree is built, the
clocks are ideal with no latency, so that synthesis counts port delays from
the registers' clock edge as sign-off does.

Port delays count from the mean clock arrival at the level's own
registers. After the clock tree is built, each port delay refers to the
register whose arrival lies nearest that mean at every corner. Read over
the flat hierarchy, the top's constraints would take the mean of every
level's registers, which the slices dominate, so the flat timing check
reads the top's hand-off constraints, whose port delays keep the top's own
register.

2. Top-level port budgets
=========================

The top's port budgets are the specification's. The table lists them for
``func``. ``shift`` keeps the same delays under its 10 ns clocks, so every
functional port is still timed there. All minimum delays are 0.

==============================  =========  ==================  ==================
Ports                           Clock      Input delay         Output delay
==============================  =========  ==================  ==================
``axiN_`` (NoC)                 core_clk   250                 250
``flitN_`` (link layer)         core_clk   290                 290
``desc_``, ``cpl_``             core_clk   340                 340
``reg_``                        cfg_clk    2,000               2,000
``scan_in``, ``scan_out``       core_clk   50 (shift 2,000)    50 (shift 2,000)
==============================  =========  ==================  ==================

Chains 0 to 38 hold ``core_clk`` flip-flops and chain 39 holds the top's
``cfg_clk`` flip-flops, so bit 39 of ``scan_in`` and ``scan_out`` is timed
against ``cfg_clk``. The scan ports carry nothing in ``func``, yet the setup arc from SI of an
ASAP7 scan flip-flop does not depend on SE. The wires between the west edge
and the partitions have no register and reach about 950 um to the clip, so
at the top the setup of the paths from ``scan_in`` and to ``scan_out`` is
left to ``shift`` (10 ns) by a setup-only false path in ``func``, and their
hold is kept. The testbench asserts that ``scan_en`` is 0 throughout every
functional run, which is what makes those paths false.

3. Partition port budgets
=========================

3.1 AXI4 and flit ports
-----------------------

A slice's AXI4 and flit ports are registered in the slice, and the top
holds only a buffer and wire between each of them and its own port. A
slice port's delay is therefore the top's delay plus the top's buffer and
wire, plus an alignment allowance. The allowance covers the difference
between the mean clock arrival at the slice's registers and at the top's
own, from which the top's delays count. The top's clock tree must hold that
difference within 20 ps at every corner.

The top's input buffer and its wire to the slice pin are taken as 40 ps,
and the wire from the slice pin and the output buffer into the 5 fF load as
50 ps. At SS the kit's RVT tables give about 28 ps for a BUFx2 on a short
wire and about 46 ps for a BUFx4 into 5 fF. The wire in the 12 um strip is
at most about 20 um. The 5% derate is included by rounding up. The table
gives the resulting budgets.

==================  ======  ==============  ===========  =========  =======
Slice ports         Dir     Top's delay     Buffer and   Alignment  Budget
                                            wire
==================  ======  ==============  ===========  =========  =======
``axi_``            in      250             40           20         310
``axi_``            out     250             50           20         320
``flit_``           in      290             40           20         350
``flit_``           out     290             50           20         360
==================  ======  ==============  ===========  =========  =======

For hold, the slice's clock may likewise lead or lag the top's by 20 ps,
and the top's buffer gives back at least 10 ps of that at FF (a BUFx2 on a
short wire takes about 11.6 ps there). The minimum input and output delays
of these ports are therefore -10 ps, so the slice keeps the rest of the
hold margin itself.

The budgets above leave out the derates at the top. The top times its
ports from the register nearest its own registers' mean arrival, and that
register's clock path shares only the clock port with a slice's clock pin.
The timer gives a reference register no reconvergence credit, so the late
and early derates of 5% part the two paths by 5% of each. The table gives
the parting on the routed top of run record R13.

======  =================  ===================  ========
Corner  Top's registers    Slice clock pin      Parting
======  =================  ===================  ========
SS      about 640 ps       about 330 ps         49 ps
FF      about 430 ps       about 240 ps         34 ps
======  =================  ===================  ========

A slice port that just meets its own budget therefore misses at the top by
up to 49 ps of setup at SS and 34 ps of hold at FF. Hold padding at FF costs
about twice its delay at SS, so the flit ports (``flit_ready`` in and the
flit data out) have no window for both at once, and the AXI ports very
little. To close them, each AXI and flit budget of the table must grow by
about 50 ps, and each minimum delay fall by about 35 ps at the inputs and
rise by as much at the outputs, or the clock latency of both levels must
fall.

The latency fell. With the clock pin moved from the west edge to the
middle of the south edge, the trunk reaches the partition pins in 179 to
199 ps at SS, and the top's registers stand about 470 ps from the pin.
The top's registers are held to 20 ps of skew, so that the descriptor
link's registers no longer lead the mean at SS and trail it at FF. The top
then meets its port budgets at both corners in sign-off with the slices'
budgets of the table unchanged. Hold is thinnest on the descriptor and
completion ports, whose window is the narrowest (3.5 ps at FF in the
first revision and 1.3 ps in the second, run record R25). Setup came to
8.2 ps once the ECO stage took out the hold buffers that earlier stages
had left on port paths (run record R24), and to 10.7 ps in the first
revision and 9.8 ps in the second with the grid of run record R25.

3.2 Links between levels
------------------------

The descriptor, row and completion links, the credits, ``rst_n`` and
``ctl_clock_on`` are registered at both ends, and the top inserts one
pipeline stage for about every 250 um of wire. Each stage is one cycle.
The partition keeps 160 ps of it for its own side, between its pin and its
register, and the top the remaining 480 ps. A partition's link ports
therefore have an input and an output delay of 480 ps.

The minimum input delay of a link port is 60 ps at every corner. The
register at the far end takes at least 22 ps from its clock to its output
(SDFHx4, SLVT, at FF with the early derate), and the top pads its side of
the stage to 60 ps where its wire is shorter. The top has 480 ps of the
cycle for that side, so its padding costs no setup, while padding on the
partition's side comes out of 160 ps (section 3.4). Each partition's timing
view carries the hold need at its pins, so the top's hold repair sees it.
The minimum output delay is 0.

The top's side of a stage that starts at a partition output is as follows,
at SS. The partition output arrives within 140 ps of the clock (160 ps less
the 20 ps uncertainty). Setup of the top's register (about 15 ps), the
20 ps uncertainty and the 20 ps alignment leave about 445 ps for the wire.
A repeated line of 250 um takes about 125 ps of it at 0.5 ps/um, so the
stages can be spaced further apart where the strips are short of room.

3.3 Scan ports
--------------

A partition's scan chains start and end at flip-flops beside the scan
pins. The top times the setup of its scan wires only in ``shift``
(section 2), so in ``func`` a partition's scan input and output delays are
400 ps, which leaves 240 ps of the cycle on the partition's side. A scan
input needs that room for the hold padding of the first SI pin of its
chain (section 3.4). The minimum scan input delay is 60 ps, as for a link
input, and the minimum scan output delay is 0.

3.4 Hold window of partition inputs
-----------------------------------

A path from a partition input to its register must meet setup at SS and
hold at SS and FF with the same cells. Its port delays count from a
reference register at the mean clock arrival, and such a path shares no
clock path with the register that captures it, so no reconvergence credit
returns the derates. On a tree of about 300 ps at SS (section 5), the late
and early derates of 5% part the two clocks by about 30 ps, and by about
20 ps at FF, even where both registers stand at the mean. Hold padding
takes about twice as long at SS as at FF, so each picosecond of hold that a
path lacks at FF costs about two of setup at SS.
The kit's tables give a ratio of 2.05 for an RVT BUFx2 and 1.76 for an
SLVT BUFx2.

With a minimum input delay of 0, a link input lacked about 35 ps of hold
at FF (hold uncertainty, derate and hold time), which took about 70 ps of
padding at SS. Setup left it 110 ps less the register's setup time and the
input buffer, about 60 ps, and a scan input that kept only 100 ps had
almost none. With a minimum of 20 ps, the routed slice still needed two
hold buffers on most link inputs, and its row inputs missed setup by up to
12.5 ps at SS. The minimum of 60 ps moves that padding to the top's side,
and the partitions' hold repair pads what is left with SLVT buffers alone,
which lose the least setup at SS for the hold that they give at FF.

3.5 Summary
-----------

The table lists every partition port group with its budgets. The same
delays apply in ``shift``.

==============================================================  =====  ===========  ===========
Ports                                                           Level  Delay        Minimum
==============================================================  =====  ===========  ===========
``axi_`` inputs / outputs                                       slice  310 / 320    -10 / -10
``flit_`` inputs / outputs                                      slice  350 / 360    -10 / -10
``row_``, ``cpl_``, ``rst_n``, ``ctl_clock_on`` inputs          slice  480          60
``row_``, ``cpl_`` outputs                                      slice  480          0
``desc_``, ``rowN_``, ``cpl_``, ``rst_n``, ``ctl_clock_on`` in  clip   480          60
``desc_credit``, ``rowN_``, ``cpl_`` outputs                    clip   480          0
``scan_in`` / ``scan_out``                                      both   400 / 400    60 / 0
==============================================================  =====  ===========  ===========

4. Asynchronous paths
=====================

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and each enters a
two-stage synchronizer in the west region. Each has a zero input delay on
its own clock, so that the timer starts a path at it, and a maximum delay
of 640 ps to the first stage, counted without clock latency. Its hold check
is cut.

The register bridge crosses between ``cfg_clk`` and ``core_clk`` by a
request/acknowledge handshake. The request and the done level pass through
two-stage synchronizers, and the address, write data and read data are held
from before the level that selects them. Every path between the two clocks
has a maximum delay of 640 ps, counted without clock latency, so the held
data settles within one ``core_clk`` cycle, before the synchronized level
can select it. Hold is not checked between the clocks.

Every read is of one 128-byte window, so each slice ties bits 6 to 0 of
``axi_araddr`` to 0 and its timing view has no arc to those pins. The top
states the 28 constants by case analysis on the slices' pins, so that its
``axiN_araddr[6:0]`` ports do not count as unconstrained.

No level has a multicycle path or a false path within one clock.

5. Clock budget division
========================

The insertion delay and skew of ``core_clk`` are shared between the top and
the partitions. The table gives the division of the specification's 650 ps
of insertion delay, at SS.

==========================================  =========
Part                                        Budget
==========================================  =========
Top clock pin to partition clock pins       280
Partition clock pin to its registers        320
Margin                                      50
Total                                       650
==========================================  =========

The table gives the division of the specification's 120 ps of skew, at SS
and FF.

==========================================  =========
Part                                        Budget
==========================================  =========
Between partition clock pins                25
Inside a partition                          60
Between partitions' internal latencies      25
Margin                                      10
Total                                       120
==========================================  =========

Port registers lie within 25 ps of their level's mean clock arrival at SS
and FF, inside sign-off's window of 5% of the period (32 ps). That distance
is taken midway between a register's early and late arrival, as sign-off
takes it, so the derates of section 3.4 come on top of it in every port
path. The top's own
registers lie within 20 ps of each partition's mean arrival, which the
alignment allowance of section 3.1 assumes. The root clock gates of the
partitions are counted inside the partitions' 320 ps. The division is to be
revised from the first trial tree at SS.

The routed trees are compared with the division in the following table, at
SS. In run record R13 the top's trunk was over its share, because the
router lays the trunk at the least width of M6, where a repeated line of
SLVT buffers costs about 0.4 ps/um, and the clip's pin lay 781 um of path
from the clock pin on the west edge. From the south edge it lies 375 um
away (run record R19).

==========================================  =========  ============  ============
Part                                        Budget     R13           R19
==========================================  =========  ============  ============
Top clock pin to partition clock pins       280        322 to 340    179 to 199
Partition clock pin to its registers        320        306 to 308    299 to 303
Insertion delay, both levels                650        648.2         500.4
Between partition clock pins                25         18.3          20.2
Skew, both levels                           120        57.8          78.4
==========================================  =========  ============  ============
