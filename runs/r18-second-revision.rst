.. ==========================================================================
.. r18-second-revision.rst -- second revision with the east strip ceded
.. ==========================================================================

=====================================================
R18 Second revision with the east strip ceded
=====================================================

The second revision was built from the first revision's final databases,
copied into a build folder of their own and named by ``REVISION1_BUILD``:
the slice and the clip of the integrated build (run record R15, commits
1cfbee1 and 9ce3b87), and first the top of that build, then the first
revision's final top of commit 5b163ff, with its clock pin on the south
edge and its new grid. The first builds ran on this branch before its
rebase on that commit (tag ``rev2-before-rebase``, on commit c672286), and
the clip's layout came out the same after it. The clip and the top were
taken from their start through the ECO stage with ``make
rev2-tce_clip-route rev2-tce_top-route`` (4 threads), then to their views,
GDS and hand-off files. The slice is the first
revision's, not rebuilt.

1. Start
========

The first attempt kept every cell of the first revision's final netlist but
the clock tree, the hold buffers, the taps and the fill. The clip routed
with +3.1 ps, but the repair on its global routes reported 123 cones of
logic rebuilt. A frozen logic check allows only sizes, buffers, inverter
pairs, cloned gates and swaps of like pins, so the second revision now
holds every repair to sizing and buffering from its floorplan on. The clip
then routed with +7.7 ps and no cone rebuilt.

The top of that attempt overflowed by one track at global route, twice in
different places. The first was a vertical overflow in the global cell at x
= 487.9 to 488.5 um, y = 10.26 to 10.83 um, where the router counted 4
tracks used of 3 by the nets ``_01452_`` and ``clknet_leaf_14_core_clk``,
at the fence of the completion link's first stage for slice 3, 20 registers
in 2.6 um below slice 2, where their scan nets and a clock leaf met. The
small link stages were given fences of at least 4 um, and the second
overflow was one horizontal track inside the descriptor link's beat stage
at x = 520 um. Besides its port buffers, the first revision's top of run
R15 carries 17,200 buffers sized for its own wires, among them 3,621
``load_slew`` buffers of its route and ECO repair against 1,416 in its
placed netlist. The start was therefore changed to keep only the buffers on
ports, which the first revision's placement also starts from, and to take
every other buffer out with the clock tree. With that start the top routed
without overflow. The run with the new start and the first revision's fence
widths was not made, so the wider fences stay.

The start of each level is given in the following table, the top's from
the first revision's final top of commit 5b163ff.

==========================  ==========  ==========
Item                        Clip        Top
==========================  ==========  ==========
fill, taps and end caps     324,242     869,830
clock tree buffers          375         204
other buffers removed       4,492       15,142
port buffers kept           627         6,927
cells at the start          61,367      12,606
==========================  ==========  ==========

2. Layout
=========

The results of both levels are given in the following table, at SS with
estimated parasitics after placement and extracted ones after routing. The
top was built on the first revision's top of run R15 and then on that of
commit 5b163ff.

=====================================  ==================  ==================  ==================  ==================
Item                                   Clip, first         Clip, second        Top, second, on     Top, second, on
                                       revision (R15)                          R15's top           5b163ff's top
=====================================  ==================  ==================  ==================  ==================
die (um)                               118.496 x 239.712   100.696 x 239.712   867.928 x 239.712   867.928 x 239.712
placed WNS (ps)                        -3.3                +17.9               -100.7              +32.0
global route overflow                  0                   0                   0                   0
routed WNS (ps)                        +9.9                +9.0                -87.2               -12.1
routed TNS (ps)                        0.0                 0.0                 -1,384.1            -24.5
hold at SS / FF (ps)                   +13.9 / +5.8        +18.2 / +6.9        +4.7 / +0.7         +17.4 / +1.7
router violations, open nets           0, 0                0, 0                0, 0                0, 0
cells after routing                    66,230              67,924              29,965              28,298
SLVT share of the routed netlist       20.50%              22.87%              18.21%              21.34%
=====================================  ==================  ==================  ==================  ==================

The clip's global route had no overflow, so the router wrote no
congestion report to draw. The routed clip is drawn in
``img/r18-clip-routed.png`` (``make rev2-tce_clip-picture
PICTURE_STAGE=final PICTURE_PIXELS=400``), with the descriptor column at
its new east edge. Its mean register latency came to 304.0 ps against its
300 ps target. The rebase changed the power grid and ECO scripts that the
clip shares, and its layout came out the same.

On the top of run R15 the second revision's routed misses were its port
inputs into the slices::

    -87.2     920.2      0.0      95.3     0.5     3    13.4  flit0_ready -> u_slice0/flit_ready
    -84.6     919.8      0.0      94.8     1.4     3    13.3  flit3_ready -> u_slice3/flit_ready
    -78.5     876.9      0.0     100.0     0.9     3    13.0  axi0_arready -> u_slice0/axi_arready

Each of them carried two hold buffers behind its port buffer
(``hold13812`` and ``hold12905`` on ``flit0_ready``), which hold repair at
FF put in because the slices' port budgets leave these inputs no window
for setup and hold at once. In the first revision the same paths missed by
38.5 ps with one buffer. The first revision's final top moves its clock pin
to the south edge, holds its registers to 20 ps of skew and aims them 20 ps
earlier at SS, and the second revision takes all of it. On that top the
ready inputs meet, and the last misses are two descriptor inputs::

    -12.1     853.6     73.3     103.6     6.5     8    78.2  desc_port[0] -> u_regs.post_seen_q[1]$_SDFF_PP0_/D
    -11.9     853.6     73.3     103.6     6.5     8    78.4  desc_port[0] -> u_desc_link.spent_q[1]$_SDFF_PP0_/D
     -0.5     839.3      0.0     201.6     2.1     5    41.4  desc_data[103] -> u_desc_link.beat_data_q[103]$_DFF_P_/D

3. Checks
=========

The floorplan check (``make rev2-tce_clip-check rev2-tce_top-check``)
passes at both levels with the second revision's targets. Its figures for
the clip are::

    pass  descriptor column            one column at x 66.10 um, east side 99.35, core edge 99.62
          utilization whole   66.83%  cells   10820.4 um2  free   16190.9 um2  starting  66.01%
    pass  starting utilization         66.01% of the free core, target 65.0 +- 4.0
    pass  scan chains (design)         15641 flops, lengths 3910 to 3911; []

The chains of the second revision's clip pass through inverter pairs that
repair put on them, which the check now follows. The pin and slice GDS
comparison (``make check-pins-unmoved``) passes on the routed top::

    ok   kept-edge pins moved, changed or missing                              0   limit 0 of 6958
    ok   signal pins on the east edge                                          0   limit 0
    ok   slice GDS identical                                                 yes   limit yes
    ok   tce_slice cells differing in the merged GDS                           0   limit 0 of 275

The merge writes every cell's records again: of the 273 structures that
the slice GDS holds, 263 differ byte for byte in the merged GDS, dates
aside, though their shapes and placements agree. The file that the merge
reads is therefore compared by its digest, and the cells in the merged GDS
by their shapes and placements. The check was seen to fail on a copy of
the second revision's placed DEF with
``desc_data[7]`` moved one track north, and on a copy of the slice GDS with
one byte of a coordinate changed, which failed both the digest and the
cell comparison::

    MISS kept-edge pins moved, changed or missing                              1   limit 0 of 6958
    MISS slice GDS identical                                                  no   limit yes
         tce_slice: shapes differ on layers [(60, 0)]
    MISS tce_slice cells differing in the merged GDS                           1   limit 0 of 275

A copy with ``desc_data[7]`` moved to the east edge failed both the kept
pins and the east edge. The floorplan check's chain trace was seen to fail
on a copy of the clip's placed DEF in which one scan input was moved from
the second inverter of a pair to the first::

    MISS  scan chains (design)         15641 flops, lengths 1234 to 3911; ['0: g_port\\[3\\].u_setup.u_multiplier.level_c_q\\[1\\]\\[27\\]$_DFF_P_ (inverted) on clock None', ...

The project's cross-level checks on the second revision (``make
rev2-checks``) gave the figures in the following table, beside those of the
first revision (R15), on each of the two first-revision tops.

=============================================  ================  ==================  ==================
Item                                           First revision    Second revision,    Second revision,
                                               (R15)             on R15's top        on 5b163ff's top
=============================================  ================  ==================  ==================
flat setup at SS (ps)                          -39.6             -74.0 (346 ends)    -13.4 (16 ends)
flat hold at SS / FF (ps)                      +8.7 / +1.8       -15.2 / -1.6        +11.1 / -2.5
insertion delay at SS (ps)                     650.7             655.4               538.6
skew at SS (ps)                                65.5              76.6                74.2
skew between partition clock pins at SS (ps)   16.2              29.8                28.1
scan shift                                     40 chains pass    40 chains pass      40 chains pass
idle standard-cell power, share of full load   14.6%             14.0% (50.66 mW)    13.5% (48.94 mW)
=============================================  ================  ==================  ==================

On the final top, the flat setup misses are the two ``desc_port[0]``
inputs (-13.4 ps), three setup registers of the clip's port 0
(``delta2_q[56]`` to ``delta4_q[56]``, -5.6 to -3.7 ps, which the clip's
own sign-off times at +20.1 ps or more) and descriptor beat inputs under
2 ps. The hold misses at FF start at ``desc_port[0]`` into
``u_desc_link.ready_q[1]`` (-2.5 ps). The partition clock pins lie 28.1 ps
apart at SS against their 25 ps share, with slice 2's the latest at
236.8 ps, and the top's mean register arrival lies 21.1 ps from slice 2's
against 20 ps. On R15's top the latest register was in slice 2, whose pin
the top reached at 353.4 ps.

4. Sign-off
===========

``make rev2-tce_clip-early rev2-tce_top-early`` (``signoff run --early``
on each placed DEF) passed its 5 checks at both levels.


``signoff run signoff/revision2/tce_clip.toml -D first=FOLDER --only
lock,frozen,placement,macros,grid,routing,antenna,goals,structure,equiv``
gave SIGNOFF PARTIAL with 9 checks passed and antenna not applicable. The
frozen check found no change of ports, logic, pins or pin order against
the first revision's final DEF, with 4,869 cells added, 3,175 removed and
5,838 resized. Both die-area goals were judged on the same figure::

    die_area_um2  24138 (at most 28410)
    die_area_um2  24138 (at most 24144)

The locked goal of the first revision is kept by the include and passes,
and the second revision's own goal binds.

At the top, ``signoff run signoff/revision2/tce_top.toml -D first=FOLDER
-D slice=FOLDER --only lock,placement,frozen,goals`` passed lock,
placement and frozen, with no change of ports, logic, pins or pin order
against the first revision's final DEF. Its die of 208,050 um² met both
die-area goals, and the goal on ``bench_port_gbps`` stayed open because
the bench was not run (``signoff/pending``).

At the clip,
``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
then passed all 8 checks, with +20.1 ps of setup and +6.6 ps of hold over
66,824 endpoints in both modes and at every corner::

    figures: period_ns=0.64 setup_slack_ns=0.020078 hold_slack_ns=0.006628 timed_endpoints=66824 exceptions=1 excepted_endpoints=0

``--only coverage,mutants`` passed both, with 100% of lines and branches,
29 of 30 mutants caught (3 more proved equivalent) and 16 of 20 in control
logic, the figures of the first revision's clip on the same RTL.
``--only bench,gatesim`` passed both, the 15 testbench runs and the 24
gate-level runs on the first revision's synthesized netlist and the second
revision's routed one. ``--only size,design,rtl,drc,lvs`` passed all 5. The routed netlist was
proved equal to the RTL (15,962 registers and 345 outputs), and the DRC
deck ran on 53 of the die's 264 windows. ``--only crossings,power,ir``
passed all 3, with 45.4 mW on the workload at
TT and a static drop within the clip's 1.0% share on both rails::

    ir drop/VDD pass 0.36043 % (at most 1), 2.52 mV at clkbuf_leaf_1__016666_ (36.828, 219.51)
    ir drop/VSS pass 0.322 % (at most 1), 2.25 mV at clkbuf_leaf_271__016666_ (63.288, 66.96)

5. Not run
==========

The top's sign-off was not run beyond the groups above, so its static drop
at the clip's east end, where the VDD strap on M9 at 868.8 um no longer
exists, was not read. Every check of the clip passed in the partial runs
above, or had nothing to judge (antenna, rebuilt, levels, faults), but
for ``record``: ``runs/signoff.csv`` has no row of ``tce_clip_rev2`` or
``tce_top_rev2`` yet, so their first whole runs need ``--record``. No whole
run of either level was made, so neither is signed off.
