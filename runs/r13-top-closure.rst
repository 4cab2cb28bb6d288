.. ==========================================================================
.. r13-top-closure.rst -- clock trunk, port timing and supply drop of the top
.. ==========================================================================

=================================================
R13 Clock trunk, port timing and supply drop
=================================================

The top was taken through routing and its views with the flow of commit
a5f9755, on the partitions' routed views of 14:07 (their own flow, not
that of this commit). The clock tree and flat timing scripts ran with
``CHECK_STAGE=final`` on the three final netlists and their extracted
views, and the sign-off command ran the groups ``slack,clocks`` and ``ir``
alone. The figures before are those of records R09 to R11, which the flow
of commit ed2ecc9 gave again exactly on partitions rebuilt from that
commit. On the new partitions that flow stopped at a global route overflow
of 3 tracks under slice 1.

1. Clock trunk
==============

The trunk reached the partition pins in 348 to 428 ps at SS after routing,
against 324 ps as balanced on the placement's estimate. Every segment of
its nets was routed at the least width of M6 (the DEF writes all of them as
taper), because the kit's table of M6 widths has no double width, while the
estimate priced the rule's double width. Parts of two segments also ran on
M4, 81 um of one. Each stage of ``BUFx12f`` (LVT) and 130 um of wire took
about 65 ps, so the far end came in about 100 ps late. The nearer slices
had been padded with up to seven ``BUFx4`` delay cells each to the
estimate, and those cells lose more delay at FF than the trunk's wire, so
the pins also spread by 91.5 ps at FF.

The trunk now asks double spacing alone, takes ``BUFx16f`` (SLVT) cells at
most 150 um apart, and splits at the middle between slice 0's pin and the
clip's pin into two branches of 325 um, each ending in a buffer beside its
pin. Only slices 1 to 3 take delay cells, one to four, and each is kept
where it lowers the larger error of SS and FF. The top's registers are
padded to a partition's mean latency behind the pins at both corners. The
clock tree script gives the following figures.

==========================================  =================  =================
Item (SS, with FF in brackets)              R11                R13
==========================================  =================  =================
insertion delay, both levels                733.7 (502.3)      648.2 (453.3)
skew, all registers                         134.5 (121.8)      57.8 (54.2)
top pin to partition pins                   347.8 to 427.6     322.1 to 340.3
spread of partition pins                    79.8 (91.5)        18.3 (15.0)
partition pin to registers                  301.9, 308.3       305.7 to 307.9
top's mean from the partitions' means       9.6 to 101.6       0.5 to 16.5
                                            (11.4 to 78.5)     (10.4 to 28.1)
==========================================  =================  =================

The script passes: ``check_clock_tree PASS, 8 over budget``. The top's own
share of 280 ps is still missed by up to 60 ps, and three partitions' means
lie 21.6 to 28.1 ps from the top's at FF, against 20 ps. Sign-off's clock
check passed all 16 items.

2. Port timing
==============

The flit outputs' hold padding (about 166 ps a bit in R09) is put in by
the hold repair on the global routes. On the global routes the clock reads
far later than on the placement's estimate or in the extracted layout, as
the following table gives for this run (late arrivals at SS, in ps), so
that repair pads the flit outputs for hold misses that the routed layout
does not have.

=====================  ===========  ============  ==========
Arrival                Placement    Global route  Extracted
=====================  ===========  ============  ==========
partition pins         340 to 354   412 to 459    322 to 340
top's registers, mean  640.7        728.4         612.6
=====================  ===========  ============  ==========

With the clock balanced at both corners the padding is smaller, three
``BUFx2`` (99 ps at SS) on the worst flit bit, which keeps 33.5 ps of hold
at FF, and sign-off finds no output setup miss. Repair on a clock that
reads like the extracted one is the next step of the route stage.

What remains is a budget that the timing budgets' derivation left out. The
top times its ports from its register nearest the mean, whose clock path
shares only the clock port with a slice's pin, and the timer gives a
reference register no reconvergence credit. The 5% derates part the two
paths by about 49 ps at SS and 34 ps at FF, so a slice port that meets its
own budget misses at the top (specification's timing budgets, section 3.1).
The sign-off report lines are::

    fail setup/func/SS: -0.032435 ns (at least 0), flit0_ready to u_slice0/flit_ready; 47 of 9277 endpoints miss
    fail hold/func/FF: -0.024422 ns (at least 0), desc_port[1] to u_desc_link.spent_q[0]$_SDFF_PP0_/D; 78 of 9270 endpoints miss
    fail min_period/func/SS: -0.01184 ns (at least 0), u_clip/core_clk; 1 of 1 endpoints miss

The worst slack of each port group in the flow's own timer, on the
extracted layout, is given in the following table.

===========================  ============  ============  ============
Ports                        Setup SS      Hold SS       Hold FF
===========================  ============  ============  ============
``flitN_`` outputs           -28.7         70.7          33.5
``flitN_ready``              -39.3         38.1          -3.6
``axiN_`` outputs            -21.9         97.3          53.0
``axiN_`` inputs             -34.9         7.5           -8.8
``desc_``, ``cpl_ready``     -20.3         -9.7          -14.6
===========================  ============  ============  ============

The descriptor inputs go to the top's own registers, whose early and late
arrivals part by about 60 ps at SS, so each needs hold padding there, and
the repair on the built tree stops where the padding would take setup that
no later repair wins back. The min_period miss is the clip's own worst
register path as its timing view carries it.

3. Supply drop
==============

The VSS rail of the row along the south edge reached the grid only between
the slices' pin groups: the flit pins on M5 over it leave no room for a via
stack to M7, and pdngen placed 15 of the 71 stacks that the other rails
have. The row is taken out, and the south strip's link stage fences start
2.7 um above the edge, so that the rows below them keep the flit output
buffers beside their pins. With the fences down to the edge, global routing
overflowed by 78 tracks at the descriptor link's fences. The sign-off lines
are::

    drop/VDD  1.1666 % (at most 1.5), 8.17 mV at _09152_ (8.316, 22.95)
    drop/VSS  0.84543 % (at most 1.5), 5.92 mV at clkbuf_4_0_0_core_clk (277.398, 0.54)

3.1 Tried and not kept
----------------------

M3 straps every 10.8 um that tied the edge rail to the next VSS rail kept
the row, but detailed placement then failed on the small link
stage fences. A register tree fed from the trunk's spine, with the trunk's
nets given a greatest length so that the router laid them first and
straight on M6, matched its placement estimate within 5 ps, but it ended
at -46.1 to -143.0 ps of setup or -47.8 ps of hold at FF, depending on
whether hold was repaired on the global routes. ``BUFx24`` and ``BUFx10``
(SLVT) trunk cells and a pitch of 100 um were slower on the estimate. A
trial with ``BUFx12f`` (SLVT) reached 628.6 ps of insertion delay and
54.2 ps of skew and met hold, but the repair on the global routes left
setup at -121.8 ps on the link wires into slice 3 and the clip, and
without hold repair there it ended at -125.7 ps of setup and -42.6 ps of
hold at SS.

4. Results
==========

The routed top is compared with record R09 in the following table, at SS
with extracted parasitics unless stated. The flat timing figures come from
the project's script on the three final netlists.

===========================  ====================  ====================
Item                         R09                   R13
===========================  ====================  ====================
global route overflow        0                     0
router violations, opens     0                     0
setup WNS / TNS (flow)       -162.8 / -300,100     -39.3 / -13,222
hold SS / FF (flow)          -46.9 / -57.6         -9.7 / -14.6
setup / hold (sign-off)      -121.9 / - (R10)      -32.4 / -24.7
IR drop VSS / VDD            17.45% / 0.94%        0.85% / 1.17%
flat setup SS / hold FF      -122.9 / -33.6 (R11)  -36.6 / -10.5
placed area                  183,779 um2 (87%)     183,364 um2 (86%)
===========================  ====================  ====================

The sign-off groups ``placement``, ``grid``, ``routing`` and
``electrical`` passed on the same layout, and ``antenna`` had nothing to
judge (the kit has no antenna rules). The flat timing script's worst setup
path runs from ``flit0_ready`` into slice 0's read-out, and its worst hold
paths end at the top's ``cpl_data`` outputs at FF.

Not run: the whole sign-off, and with it drc, lvs, the netlist checks
(equiv, rtl, structure, gatesim), the bench, coverage and mutant groups,
and the record row; the GDS merge and hand-off of the top; the idle power
and scan shift scripts. The unconstrained ``reg_addr[0..1]`` row is
unchanged. The partitions must be rebuilt once their budgets are revised.
