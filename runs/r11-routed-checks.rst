.. ==========================================================================
.. r11-routed-checks.rst -- project checks on the routed levels
.. ==========================================================================

=======================================
R11 Project checks on the routed levels
=======================================

The project's own checks ran on the routed databases of records R08 to R10
(partitions routed at 05:07, the top at 05:39 with the flow of commit
bde53ba), with ``CHECK_STAGE=final CHECK_NETLIST=final.v``: each level's
final netlist and its extracted SPEF for each corner from the hand-off
views, the built clock trees propagated, and the top's func constraints.
The scripts are those of commit d4285a9.

1. Results
==========

The results are given in the following table.

==============  ======================================================  ================  =======
Check           Result                                                  Limit             Verdict
==============  ======================================================  ================  =======
flat timing     SS setup WNS -122.9 ps (3,290 endpoints), SS hold        0                 miss
                -2.9 ps (3), FF setup +61.2 ps, FF hold -33.6 ps
                (1,145 endpoints)
clock tree      SS insertion 733.7 ps, skew 134.5 ps; FF insertion      650 ps, 120 ps    miss
                502.3 ps, skew 121.8 ps
idle power      34.64 mW idle against 350.26 mW at full load, 9.9%      15%               pass
scan shift      all 40 chains shift their length exactly                every chain       pass
==============  ======================================================  ================  =======

The division of the clock budgets that the clock tree script reports is
given in the following table, at SS. Every partition keeps its own share,
and the top's trunk does not.

==================================  =============  ========  =============================
Item                                Figure         Budget    Note
==================================  =============  ========  =============================
top pin to slice 0 clock pin        347.8 ps       280 ps    over
top pin to slice 3 clock pin        427.6 ps       280 ps    over
top pin to clip clock pin           425.4 ps       280 ps    over
skew between partition clock pins   79.8 ps        25 ps     over
slice, pin to registers             301.9 ps       320 ps    within
slice skew, port registers          35.9, 18.8 ps  60, 25    within
clip, pin to registers              308.3 ps       320 ps    within
clip skew, port registers           20.3, 9.6 ps   60, 25    within
top registers' mean from clip's     101.6 ps       20 ps     over
==================================  =============  ========  =============================

The clock tree step of the top balanced the partition pins to within 10 ps
of 324.4 ps on the placement's wire estimate. After routing the trunk's far
end is about 80 ps later than its near end, so the balance does not hold
with extracted wires, and the target of 324 ps was already over the top's
280 ps share. The flat setup misses lie on the top's own registers
(``u_regs``, ``u_desc_link``, the first row link stage) and the flit
outputs, where the skew between the top's registers and the partitions'
falls. The FF hold misses follow the same skew the other way.

The idle figure is now taken with the clock tree in the netlist, and
stays under the limit (4.4% before the tree, record R06). Its activity is
a zero-delay simulation of the three final netlists under ``+test=workload``
(100% of pins annotated), read at TT.

2. Strip demand
===============

``scripts/guide_map.py`` drew the demand of the top's last global route
from its route guides (``build/tce_top/route.guide``), on M2 to M7, in
gcells of 0.57 um. Guides overstate demand, since a net uses only part of
its guide, so the map bounds the router's usage from above. The router
itself ended with no overflow (record R09). The figures of the two strips
are given in the following table.

=============  ==========  ==========  ===============  ================
Strip          Gcells      Over 80%    Over 100%        Worst
=============  ==========  ==========  ===============  ================
south          28,468      2,360       332              153% at the clip
north          28,468      8,565       5,872            218% at the clip
=============  ==========  ==========  ===============  ================

The east end of the south strip, where the descriptor link and the
completion bus reach the clip, is drawn in ``img/r11-south-strip-east.png``
(x from 580 to 767.2 um). Both strips fill toward the clip, where every
row link and the descriptor link meet its west edge.

The map was made by the following command, with the flow's route guides of
the top and the kit's technology LEF::

    python3 scripts/guide_map.py --guide build/tce_top/route.guide \
      --tech-lef $(TECH_LEF) --area 580 0 767.232 12.096 \
      --layers M2 M3 M4 M5 M6 M7 --scale 4 \
      --png runs/img/r11-south-strip-east.png --report south_east.txt
