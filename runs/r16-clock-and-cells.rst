.. ==========================================================================
.. r16-clock-and-cells.rst -- clock insertion by part and cell growth
.. ==========================================================================

================================================
R16 Clock insertion by part and cell growth
================================================

The integrated build of record R15 (commit 1cfbee1 at every level) was read
again without a new layout, to find where the 650 ps of insertion delay
goes and what each stage of the flow adds to the cells of each level. No
layout or sign-off run was made. The following were run on that build,
each with ``CHECK_STAGE=final CHECK_NETLIST=final.v`` and the timer on two
threads:

* ``make clock-parts``, the clock timed over the flat hierarchy from the
  final netlists and the hand-off parasitics of every level, one session a
  corner, with the functional constraints and their 5% derates. The
  trunk's wires are read from the top's routed DEF.
* ``make cell-growth``, the cells of each level counted by kind in the
  synthesized netlist and in the DEF of every stage.
* ``make hold-padding``, every hold buffer of a level timed on that level's
  own final netlist, parasitics and constraints, at SS and FF, and the
  level timed again without the buffers that it could spare.
* ``make trunk-rule`` and ``make wire-width``, a wide trunk rule given to a
  copy of the top's clock tree database, and the extracted resistance and
  capacitance of an M6 line at two widths.
* ``make trunk-what-if``, the clock timed again with the trunk's extracted
  resistance and capacitance scaled as for the wide rule.

The top's build folder was rebuilt from its floorplan at 21:11 UTC, after
the clock and cell figures had been read from it. The top's hold figures
were therefore read from its hand-off netlist of R15, which has the same
length in bytes and the same 11,249 hold buffers as its final netlist.
With that netlist in place of the final one, ``clock_parts.py`` without
the DEF gave every clock figure of sections 1 and 3 again unchanged. The
top's stage DEFs cannot be read again from that folder.

1. Insertion delay by part
==========================

All times in this section are late arrivals of the rising edge at
``core_clk``, in ps, with the derates of the constraints and the routed
parasitics. The trunk and the partition pins are given in the following
table. The split is the output of the last spine buffer, where the west
and east branches and the tap of slice 2 start.

==========================  ==========  ==========
Part                        SS          FF
==========================  ==========  ==========
clock port to split         204.5       149.8
split to ``u_slice0`` pin   126.8       97.7
split to ``u_slice1`` pin   141.2       93.6
split to ``u_slice2`` pin   133.0       80.9
split to ``u_slice3`` pin   125.0       90.0
split to ``u_clip`` pin     126.6       98.2
partition pins              329.5 to    230.7 to
                            345.7       248.0
==========================  ==========  ==========

Slices 1 to 3 tap the trunk through delay cells that bring them to the far
pins of slice 0 and the clip. These cells take 86.3 ps at SS for slice 1
(three cells), 122.2 ps for slice 2 (four) and 34.2 ps for slice 3 (one).
Slice 1 ends 14.4 ps after slice 0's pin, because the cells come in steps
of 24 to 37 ps at SS.

Inside each partition the clock passes two buffers of the tree builder
before the root gate, and in the clip also a root delay cell, because the
builder balanced the gate as one sink with the ungated registers. The parts
inside the partitions are given in the following table, as mean (least to
most) where the part ends at registers. The gated registers are those
behind the root gate (21,981 in a slice and 14,964 in the clip), and the
ungated ones are the link inputs, credit counters and gate control (1,821
in a slice and 677 in the clip). The four slices differ by less than 3 ps
in every row, so slice 1, the latest, is given.

=================================  ========================  ========================
Part                               SS                        FF
=================================  ========================  ========================
slice pin to root gate             58.8                      43.7
slice root gate (ICGx3, SLVT)      18.0                      11.1
slice gate to gated registers      199.1 (179.9 to 224.7)    129.2 (117.0 to 148.2)
slice pin to ungated registers     268.5 (262.2 to 278.3)    172.6 (168.6 to 181.6)
slice pin to all registers         275.3 (256.7 to 301.5)    183.1 (168.6 to 202.9)
clip pin to root gate              101.4                     69.6
clip root gate (ICGx3, LVT)        23.8                      13.4
clip gate to gated registers       168.9 (152.5 to 178.1)    108.6 (98.5 to 117.1)
clip pin to ungated registers      286.7 (278.6 to 298.0)    187.3 (178.9 to 195.8)
clip pin to all registers          293.8 (277.7 to 303.3)    191.4 (178.9 to 200.1)
=================================  ========================  ========================

In a slice the 58.8 ps ahead of the gate are two SLVT buffers (21.2 and
20.4 ps) and their wires. In the clip the 101.4 ps are the root delay cell
that the clock tree stage added to reach its 300 ps target (``BUFx4``,
LVT, 28.5 ps), two tree buffers (19.6 ps, and 34.2 ps for a ``BUFx4``
driving the gate) and their wires. Without its delay cell the clip's mean
would lie near 265 ps, against 273 to 275 ps for the slices, so in the
routed design the cell moves the clip away from the slices instead of
toward them.

The top's own registers are clocked from the clock port through a chain of
delay cells and a tree of their own, which the tree builder made for all
2,169 of them across the whole die. That tree is given in the following
table.

==================================  ========================  ========================
Part                                SS                        FF
==================================  ========================  ========================
delay chain (6 ``BUFx4``, LVT)      160.0                     92.3
tree root to registers              463.9 (434.7 to 483.1)    324.2 (305.5 to 336.4)
clock port to registers             631.5 (602.4 to 650.7)    420.5 (401.8 to 432.8)
==================================  ========================  ========================

The path to the reference register has 15 buffer levels after the delay
chain. The latest register of the whole design is a top register at
650.7 ps, and the latest partition register is in slice 1 at 647.2 ps
(345.7 + 301.5). The top's tree takes 463.9 ps on average by itself, so
with this tree the top's registers cannot have a mean below about 470 ps
at SS, whatever the trunk.

2. Trunk stages
===============

Every trunk buffer is a ``BUFx16f`` (SLVT). The following table gives the
delay of each buffer, the wire delay from its output to the next trunk
buffer, and the routed length of the net that it drives, with its layers.
The split net feeds both branches and the tap of slice 2 (224 um in all),
and the nets of ``west_0`` and ``east_1`` carry the taps of slices 1 and 3.
The last column gives buffer and wire together per micron of the net.

========================  =====  ======================  ========  ========  =========  ========  ========  =========
Stage                     um     Layers (um)             SS cell   SS wire   SS ps/um   FF cell   FF wire   FF ps/um
========================  =====  ======================  ========  ========  =========  ========  ========  =========
root to spine_0           117    M5 19, M6 98            21.5      18.4      0.341      12.6      18.4      0.264
spine_0 to spine_1        116    M6 113, M7 2            27.4      15.1      0.367      17.4      14.9      0.279
spine_1 to spine_2        119    M4 5, M6 107, M7 6      26.4      16.8      0.363      16.7      16.7      0.281
spine_2 to spine_3        113    M6 112, M7 1            27.1      13.9      0.362      17.1      13.8      0.273
spine_3 to west_0         224    M4 6, M6 211, M7 4      30.2      17.7                 18.1      17.6
spine_3 to east_0         224    (same net)              30.2      16.8                 18.1      16.6
west_0 to west_1          120    M4 21, M6 89, M7 6      28.1      16.4      0.370      17.4      16.4      0.281
west_1 to west_2          111    M6 109, M7 1            26.9      13.7      0.366      17.0      13.6      0.276
west_2 to slice 0 pin     7      M4 1, M5 6              23.9      1.1                  15.7      1.3
east_0 to east_1          110    M4 7, M6 100, M7 2      27.5      16.5      0.399      17.1      16.4      0.304
east_1 to east_2          109    M4 27, M6 78, M7 1      26.8      15.6      0.389      17.0      15.6      0.299
east_2 to clip pin        1      M4 1                    23.4      0.1                  15.5      0.1
========================  =====  ======================  ========  ========  =========  ========  ========  =========

A stage of about 115 um costs 40 to 45 ps at SS and 31 to 34 ps at FF. Of
that, the wire takes 14 to 18 ps at both corners, 0.12 to 0.16 ps/um,
because both corners read one extraction. The buffer takes 26 to 28 ps at
SS and about 17 ps at FF (the root buffer, with a sharper input, 21.5 and
12.6 ps). A repeated trunk stage therefore costs 0.34 to 0.40 ps/um at
SS, against the 0.5 ps/um of an RVT line that the plan assumed. The trunk
runs on M6 at the least width (32 nm) with double spacing. It steps in
height through short M7 jogs (between 3.7 and 6.1 um on
``clock_trunk_spine_1``), so its extracted resistance is about 15.5 ohm/um
(1,804.5 ohm in the 116 um of that net), against 11.9 ohm/um for a
straight M6 line.

3. Derates on the top's port paths
==================================

The top's port delays count from its reference register. Its hand-off
constraints name ``g_slice_control[0].u_clock_on_pipe.g_stages.stage_q[1]``.
A port path to or from a slice shares only the clock port with that
register, so the late and early derates part the two clock paths in full.
The following table gives each share as half the difference of the late
and early arrival, which is what the timer adds on each side over the
midway arrival. The early arrival is also taken with the early slews, so
late and early differ by about 12% of the latency, more than the 10% that
the derates alone give. The slices differ by less than 2 ps, so slice 0
is given.

======  =======================  =========  ===================  =========  ========  ==========================  ==========================
Corner  Reference late / early   Share      Slice pin late /     Share      Parting   Share of slice registers    Parting at slice registers
                                                   early                    at pin
======  =======================  =========  ===================  =========  ========  ==========================  ==========================
SS      647.1 / 570.0            38.5       331.3 / 290.3        20.5       59.1      41.7 (37.0 to 44.1)         80.3 (75.5 to 82.6)
FF      432.8 / 382.5            25.2       247.5 / 216.8        15.4       40.5      28.6 (25.9 to 30.6)         53.8 (51.1 to 55.8)
======  =======================  =========  ===================  =========  ========  ==========================  ==========================

The parting at the slice pin is 59.1 ps at SS, not the 49 ps that the
timing budgets give (section 3.1), because of the slew term above. A slice
register's share inside the slice is 21.2 ps at SS and 13.2 ps at FF (its
share less the pin's), and the slice's own sign-off already carries about
twice that, for its own reference register and the capturing register.
Against that, a port path of the top parts by 80.2 ps at SS and 53.8 ps at
FF, so the top takes about 38 ps of setup at SS and 27 ps of hold at FF
beyond what the slice's budgets carry, against their 20 ps alignment
allowance. A faster trunk lowers the parting by about 0.12 ps for each
picosecond taken off both clock paths, so it does not close the port paths
on its own.

The reference register is not the same in every session. The hand-off
constraints were written in a session at SS alone. In a session at FF
alone the same constraints choose ``u_reg_bridge.core_index_q[8]``, whose
late arrival at FF is 420.8 ps against 432.8 ps, and in the flat timing
they choose a slice register. The top's port checks therefore move by up
to 12 ps with the corners that a session loads. The
handed-off register also lies 16.8 ps (SS) and 12.6 ps (FF) from the
midway mean of the top's registers in the flat timing. Why the choice
differs was not examined.

4. Division of the insertion limit
==================================

The slice layout is reused unchanged in the second revision, so a slice
keeps 301.5 ps from its pin to its latest register, and the division must
be made around it. Three builds with the present trunk gave 648.2 ps
(record R13), 660.9 ps (commit 9ce3b87) and 650.7 ps (commit 1cfbee1), so a
rebuild moves the total by about 13 ps. The balance also lands off its
aim: the top's registers were aimed at 624.5 ps at SS and reached 638.8 ps
on the clock tree stage's estimate, and the tap cells leave the pins
16.2 ps apart. The following division is proposed, at SS, late, with the
derates.

============================================  ========  ========  ==========
Part                                          Plan      R15       Proposed
============================================  ========  ========  ==========
clock port to the latest partition pin        280       345.7     295
partition pin to its latest register          320       303.3     305
margin                                        50        -0.7      50
clock port to the latest top register         (none)    650.7     600
total                                         650       650.7     650
============================================  ========  ========  ==========

The partition share of 305 ps holds the frozen slice (301.5 ps) and the
clip without its root delay cell (about 275 ps). With that cell the clip
(303.3 ps) keeps under 2 ps of its share, so the cell should go when the
clip is built again. The top's registers are
given their own line, because the latest register of R15 is one of them.
They follow the partitions' mean register arrival, so they meet 600 ps
where the partitions do and the top's own tree spreads by no more than
about 25 ps above its mean, as in R15 (19.2 ps). The margin of 50 ps covers
the 13 ps that a rebuild moves, the balance's landing and the estimate of
the trunk below, which rests on no routed trial.

The top's share needs the latest pin 51 ps earlier and the tap cells in
finer steps. Of the top's path, the trunk wire is the part that a rule can
improve without more buffers. The kit's M6 and M7 widths are 32, 160, 288,
416 and 544 nm, and a wire wider than 32 nm needs 72 nm spacing, so the
next width is 160 nm, which takes five tracks where the present rule takes
three. The extraction rules of the kit give the
following figures for a straight line of 100 um alone on M6 (``make
wire-width``).

==========  ============  ============
Width       R (ohm)       C (fF)
==========  ============  ============
32 nm       1,186.5       9.59
160 nm      238.1         14.33
==========  ============  ============

The extraction therefore credits the width, with a fifth of the resistance
and 4.7 fF more capacitance for each 100 um. On the trunk as routed, the
M6 metal is about 70% of each net's resistance (1,270 of 1,804.5 ohm on
``clock_trunk_spine_1``), and most of the rest lies in single-cut vias and
at the M4 and M5 ends, which the rule does not widen. The nets hold about
0.15 fF/um with their pins. The trunk nets of R15's extracted parasitics
were therefore scaled to 0.40 of their resistance and 1.33 times their
capacitance, as for the present vias and jogs, and to 0.25, as for the
metal alone. The two short nets into the partition pins were left as they
are. The clock was then timed again with the same buffers and tap cells
(``make trunk-what-if``, with ``TRUNK_RESISTANCE`` and
``TRUNK_CAPACITANCE``). The pins arrive as the following table gives, in
ps, at SS and FF.

====================  ==============  ==============  ==============
Pin                   R15             0.40 and 1.33   0.25 and 1.33
====================  ==============  ==============  ==============
``u_slice0``          331.3 / 247.5   281.7 / 189.4   262.1 / 170.8
``u_slice1``          345.7 / 243.4   306.2 / 197.0   290.7 / 181.9
``u_slice2``          337.6 / 230.7   306.0 / 192.5   293.2 / 180.2
``u_slice3``          329.5 / 239.9   287.2 / 188.5   270.3 / 172.2
``u_clip``            331.1 / 248.0   280.1 / 188.9   260.4 / 170.0
====================  ==============  ==============  ==============

With the present vias and jogs the far pins of slice 0 and the clip come
about 50 ps earlier at SS and 58 ps earlier at FF, and with 1.53 times the
capacitance they still come 38 ps earlier at SS (293.8 and 292.0 ps). The
tap cells of slices 1 and 2, chosen for the present trunk, then leave those
slices up to 26 ps late, so the cells must be chosen again, at both
corners, because the trunk gains about as much at FF as at SS while a
delay cell gains less there. With the taps chosen again, the latest pin
would lie near 285 ps at SS, within the proposed 295 ps, and multi-cut vias
(the rule's ``-via`` list) and fewer jogs would take it further. These
figures rest on scaled parasitics of the present routes and must be read
again from a routed trial.

The rule command takes pairs of a layer, or a range of layers, and a
value. The form ``{M6:0.16}`` of record R15 gave ODB-1009 for every pair
and left every layer at its default width. On a copy of the top's clock
tree database of R15 (``make trunk-rule``) the following rule was made and
given to the nine trunk nets that carry the present rule, with the two
nets into the partition pins left at the default as in the flow:

::

   create_ndr -name clock_trunk_wide \
     -width   {M1:M5 *1 M6 0.16 M7 0.16 M8:M9 *1} \
     -spacing {M1:M5 *1 M6 0.072 M7 0.072 M8:M9 *1}
   assign_ndr -ndr clock_trunk_wide -net clock_trunk_spine_1

   rule M6   width 0.160 spacing 0.072
   rule M7   width 0.160 spacing 0.072
   net clock_trunk_spine_1 clock_trunk_wide

In the flow this is ``trunk_width`` and ``trunk_spacing`` of the top's
settings set to the two lists above. Whether the router finds five free M6
tracks through the south strip, where the grid's via stacks from M2 to M7
cross every 10.8 um, was not checked.

5. Cell growth by stage
=======================

The cells of each level are counted by kind at the end of each stage in
the following tables. Tap and fill cells and the macros are left out of
the totals, as in the README. The power grid stage changes no cell and the
global route holds the clock tree stage's cells, so neither is shown. The
scan swap of the floorplan stage changes each flip-flop's master and keeps
its name, and no lockup cell is added. Port buffers are the buffers that
placement puts on every port, repair buffers those of slew, load and setup
repair, and restructured logic the gates that setup repair rebuilds.

The slice's cells are given in the following table.

=====================  ======  =======  ======  ======  ======  ======
Kind                   synth   scan     place   cts     route   ECO
=====================  ======  =======  ======  ======  ======  ======
logic                  38,801  38,801   38,518  37,482  37,457  37,457
flip-flops             23,802  23,802   23,802  23,802  23,802  23,802
clock gates            1,947   1,947    1,947   1,947   1,947   1,947
clock tree buffers                              489     489     489
port buffers                            1,737   1,737   1,737   1,737
repair buffers                          5,065   4,825   5,131   5,135
restructured logic                              1,197   1,209   1,209
hold buffers                                    241     11,754  13,164
tie                    2       2        232     232     232     232
total                  64,552  64,552   71,301  71,952  83,758  85,172
=====================  ======  =======  ======  ======  ======  ======

The clip's cells are given in the following table.

=====================  ======  =======  ======  ======  ======  ======
Kind                   synth   scan     place   cts     route   ECO
=====================  ======  =======  ======  ======  ======  ======
logic                  41,647  41,647   41,270  41,045  40,930  40,930
flip-flops             15,641  15,641   15,641  15,641  15,641  15,641
clock gates            1,094   1,094    1,094   1,094   1,094   1,094
clock tree buffers                              375     375     375
port buffers                            619     619     619     619
repair buffers                          3,347   3,433   3,568   3,568
restructured logic                      81      343     525     525
hold buffers                                    57      3,109   3,109
tie                    1       1        369     369     369     369
total                  58,383  58,383   62,421  62,976  66,230  66,230
=====================  ======  =======  ======  ======  ======  ======

The top's cells are given in the following table. Its clock tree buffers
include the 11 trunk buffers, the 8 tap cells and the 6 delay cells.

=====================  ======  =======  ======  ======  ======  ======
Kind                   synth   scan     place   cts     route   ECO
=====================  ======  =======  ======  ======  ======  ======
logic                  3,315   3,315    3,293   3,283   3,275   3,275
flip-flops             2,250   2,250    2,250   2,250   2,250   2,250
clock gates            98      98       98      98      98      98
clock tree buffers                              193     193     193
port buffers                            6,875   6,875   6,875   6,875
repair buffers                          5,696   4,163   5,957   5,987
restructured logic                      22      37      45      45
hold buffers                                    2,910   9,303   11,249
tie                    2       2        26      26      26      26
total                  5,665   5,665    18,260  19,835  28,022  29,998
=====================  ======  =======  ======  ======  ======  ======

The scan swap adds no cell. Placement adds port buffers on every port bit
and repair buffers for long wires, and clones tie cells (230 in a slice and
368 in the clip) where one tie held too many pins. The clock tree stage
adds the tree, and its setup repair also inserts hold buffers in the
slice (241) and the clip (57), where the settings leave hold to the route
stage. In the slice that repair resized 36,721 instances, 29,181 of them
by threshold voltage alone, most on paths that met ("most of these are on
paths that met", in its log). Hold buffers are most of what routing and
the ECO add: 11,516 and 1,410 in a slice (15% of its final cells), 3,052
in the clip, and 6,799 and 1,946 at the top beside 2,910 from the clock
tree stage (38% of the top's cells). The slices' 13,164 hold buffers
stand four times over in the design, 52,656 in all.

6. Hold padding beyond the margins
==================================

Each hold buffer was timed at SS and FF on its level's own netlist,
parasitics and constraints. A buffer counts as spare by its chain where
it, together with the spare buffers above it on its chain, can be taken
out while every path through it keeps 5 ps of hold slack (the route
stage's hold margin) at both corners. The count subtracts each buffer's
own early delay and leaves the wires as routed. The following table gives
the counts, by the kind of pin where each chain ends, with the median hold
slack at the chain's buffers.

=====  ===========================  =======  ==========  ==========  =======
Level  Chains end at                Buffers  Median SS   Median FF   Spare by
                                             slack       slack       chain
=====  ===========================  =======  ==========  ==========  =======
slice  data input (D)               7,582    83.5        28.8        2,230
slice  scan input (SI)              2,513    70.2        22.6        1,924
slice  macro pin                    2,097    126.5       32.6        1,076
slice  other pins                   972                              651
slice  all                          13,164                           5,881
clip   logic input                  1,626    101.4       21.1        625
clip   scan input (SI)              1,432    56.8        19.6        903
clip   other pins                   51                               42
clip   all                          3,109                            1,570
top    output port buffer           7,519    116.8       49.0        6,994
top    partition pin                2,566    130.0       36.0        2,555
top    data input (D)               1,088    68.0        11.8        80
top    other pins                   76                               40
top    all                          11,249                           9,669
=====  ===========================  =======  ==========  ==========  =======

In the slice, 1,024 chains end at the AXI response register
(``u_resp.rdata_q``, median 28.9 ps at FF, least 15.5 ps) and 665 at the
write data of the staging macros (31.2 ps, least 15.4 ps). The clip's
chains end at scan inputs and, in 764 chains, at the inverter behind a
register's QN output. At the top, 2,346 chains end at output port buffers
(48.9 ps at FF, least 40.4 ps) and 2,224 at the slices' ``axi_rdata``
pins (35.8 ps, least 17.8 ps). The top's count rests on the reference
register of section 3. With the hand-off constraints, whose reference
register is 12 ps later at FF, 8,128 of the top's buffers are spare
instead of 9,669.

A path can pass several chains, so the counts by chain were timed again
(``hold_spare.tcl``). The spare buffers were given no delay from input to
output, and at FF and then SS each endpoint that fell under its margin got
back the longest of them on its worst path, until none fell. The buffers
left spare were then timed again at both corners in new sessions, with the
results in the following table.

=====  ==============  ===============  ===========================  ===========================
Level  Spare by chain  Spare when       Worst hold with every        Endpoints under 5 ps, with
                       timed again      buffer / without the spare   every buffer / without
=====  ==============  ===============  ===========================  ===========================
slice  5,881           5,367            SS 13.4 / 5.7, FF 3.8 / 3.8  SS 0 / 0, FF 2 / 5
clip   1,570           1,488            SS 13.9 / 7.8, FF 5.8 / 5.0  SS 0 / 0, FF 0 / 0
top    9,669           9,648            SS 31.1 / 5.3, FF 2.4 / 2.4  SS 0 / 0, FF 7 / 7
=====  ==============  ===============  ===========================  ===========================

Without its spare buffers the slice has three more endpoints at FF between
3.8 ps, its present worst, and 5 ps, and no level's worst hold slack falls.
Taken out, the spare buffers would be 6.3% of the slice's cells, 2.2% of
the clip's and 32% of the top's, 32,604 cells in the design with the four
slices. The figures stand for no delay from the buffer's input to its
output, with its input pin and output wire left in place, so they are
estimates of a layout that would be routed again.

The flat timing shows the same. At FF the path from ``flit2_data[442]``'s
slice register to the port passes six top hold buffers of 56.7 ps in all
and keeps 63.0 ps of hold (the flat timing's reference register is a
slice register, with 18.6 ps of reconvergence credit on this path), and
the path from ``axi0_rdata[277]`` to
``u_slice0/u_resp.rdata_q[277]`` passes one top and five slice hold
buffers of 81.2 ps in all and keeps 17.2 ps::

     12.9  395.1 v hold25172/Y (BUFx2_ASAP7_75t_R)
     18.3  413.4 v u_slice0/input6850/Y (BUFx2_ASAP7_75t_R)
     20.3  433.7 v u_slice0/hold26688/Y (BUFx4_ASAP7_75t_SL)
   ...
      9.2  481.7 v u_slice0/hold26692/Y (BUFx2_ASAP7_75t_SL)
           17.2   slack (MET)

Both levels pad the port paths between them, each against its own
budgets, so their spare buffers are not spare together: on the
``axi_rdata`` paths about 12 ps of the two levels' padding could go, not
the sum of what each level reports. Within a level the counts hold.

Two causes were seen. The route stage pads hold on the global routes'
estimate: the slice's last repair there found 2,144 endpoints at a worst
hold slack of -73.2 ps (TNS -61,056 ps) and inserted 11,171 buffers, and
in the extracted layout its response register chains then kept 15.5 ps
(least) to 28.9 ps (median) of hold at FF. The top's reference register
also changes with the corners that a session loads (section 3). The
flow's repair sessions load SS and FF together and were not read, so the
top's port paths may be padded against a register up to 12 ps off the one
that a final check uses, and its output port chains keep at least 40.4 ps
at FF. The top's route log of R15 was overwritten by the rebuild, so the
top's own repair figures were not read.

7. Not checked
==============

No layout was made with the proposed division or the wide rule, so the
trunk figure of section 4 is an estimate, and the router's use of a
160 nm rule in the south strip was not tried. The spare hold buffers were
timed with no delay, not taken out of a layout, and the cross-level paths
were read only at the two examples above. Why the reference register differs
between sessions was not found. The top's stage logs and DEFs of R15 were
overwritten at 21:11 UTC, so the top's cell counts and trunk wires are
those read before then, and ``make clock-parts`` reads the top's DEF of
whatever build the folder then holds. The top's hold figures use the
partitions' timing views, as its own sign-off does, and the partitions'
SRAM figures rest on typical-only models, so the macro pin figures are
estimates. The clock tree script
(``clock_tree.tcl``) reports 191 buffers and 91 clock gates on
``core_clk``. The 191 buffers are the top's own (its 193 clock tree
buffers less the two of ``cfg_clk``), so that line leaves out the
partitions' trees.
