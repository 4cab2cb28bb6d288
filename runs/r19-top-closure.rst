.. ==========================================================================
.. r19-top-closure.rst -- top's supply drop, V6 spacing, clock and port timing
.. ==========================================================================

===============================================================
R19 Top closure: supply drop, V6 spacing, clock pin and ports
===============================================================

Run record R15 left the top at SIGNOFF FAIL on commit 1cfbee1: 5.70% of
drop on VDD and 4.89% on VSS at one node in the middle of each slice,
47,523 markers of the 45 nm V6 spacing rule, and -38.5 ps of setup at SS
on the slices' flit and AXI inputs, with the project's clock script at
650.7 ps of insertion delay. The slice and the clip were not changed: their
pdn and routed databases rebuild byte for byte from the commits below, and
their views are those of R15. Every top run below took four threads and
rebuilt the top from its floorplan in about three minutes.

1. Supply drop
==============

The drop analysis of sign-off feeds the whole current of a hardened block
(175.2 mW for a slice, 44.9 mW for the clip, from their own whole runs) into
the middle of each of its M6 supply pins. The wire currents of the R15 run
show where it went from there::

   M6,110.3040,24.8730,M6,117.9450,24.8730,2.917e-03
   M6,117.9450,24.8730,...,121.1040,...

Each slice pin carried about 6 mA along 3 to 7.6 um of 288 nm M6 to the
nearest M7 strap, about 25 mV before any via. Run R13 had read under 0.01%
at those nodes because no slice had a whole run then, so no current was
counted there.

The fix stands the top's grid over that point (flow/pdn.tcl and the grid
settings of the top): an M7 pair and an M9 pair right over the middle of
each partition, and M8 straps in pairs along the slices' pin pairs, so that
the current climbs by vias alone. The regular M7 and M9 straps are shifted
clear of the stacks. The largest current in any one wire piece of each
layer, from ir/NET.current.csv, is given in the following table in mA.

=======  ==============  ==============  =============  =============
Layer    VDD R15         VDD R19         VSS R15        VSS R19
=======  ==============  ==============  =============  =============
M6       5.61            0.85            8.99           4.40
V6       4.74            5.72            8.71           4.19
M7       6.81            0.78            4.40           0.70
V7       3.71            5.28            4.16           4.05
M8       12.19           0.76            9.16           1.08
V8       2.46            5.05            2.06           3.67
=======  ==============  ==============  =============  =============

The current now leaves the slices through via stacks instead of running
along M6, M7 and M8. The drop at the slice nodes fell from 39.9 mV to
4.6 mV on VDD and from 34.2 mV to 7.0 mV on VSS. The worst node of the top
is now a clock buffer at the west edge, at 0.93% on VDD and 1.04% on VSS
against 1.5% (whole run of commit 5b163ff).

The M8 pairs stand 96 nm apart and the M9 stacks 80 nm apart, which the
router's spacing table allows but the deck's rules for long edges do not
(M8.S.6 and M8.S.8, 865 markers each, M9.S.6 and M9.S.8, 56 each, on the
sampled windows). Stock blocks break those rules too, and sign-off does not
judge them. A grid with 1 um between long M8 and M9 straps was drawn (M8
VDD straps on the slices' VDD pins with the VSS straps between them, and M9
pairs on a pitch of an eighth of the slice pitch), but the top built on it
missed setup by 23.0 ps in the flow, and 6.1 ps with the hold repair
moved to the route stage, so it was not taken.

2. V6 spacing
=============

The first marker of R15 lay at (22.60, 5.40), in the west region, where the
core grid's M2 to M7 stacks placed V6 cuts 34 nm apart. That connection now
takes the macro connection's cut pitch of 78 nm. The whole run's drc check
finds no V6.S.1-2-3 marker on its 428 sampled windows.

3. Clock and port timing
========================

The trunk ran from a clock pin low on the west edge 780 um to the far
partition pins and reached them at 330 to 346 ps at SS. The 5% derates
parted the top's reference register from the slices' registers by about
60 ps at SS on that latency, and the slices' port windows were close to
none (record R16 measures the parts). The runs below changed one thing
each, judged at the flow's final timing of the top.

=====  =============================================================  =============  ============
Run    Change                                                         Setup, SS      Hold, FF
=====  =============================================================  =============  ============
R15    (commit 1cfbee1)                                               -38.7          +1.3
A      top's grid; registers aimed 20 ps earlier at SS                -26.8          +0.1
B      A, with the top's registers held to 20 ps of skew              -24.2          +1.2
C      B, with the clock pin moved to the south edge                  +4.5           +5.4
F      C, with the ECO stage keeping 10 ps of hold and a 10% slew     0.0            +10.4
       margin
G      F, with the scan enable freed for the ECO's slew repair        0.0            +10.4
H      G on the grid with 1 um between long M8 and M9 straps          -23.0          +1.5
K      H, hold left to the route and ECO stages                       -6.1           -9.5
=====  =============================================================  =============  ============

In A the top's registers reached 17.5 ps earlier at SS but 11 ps earlier at
FF as well, because every delay cell takes longer at SS than the trunk's
wire that it stands in for, so the slices' AXI inputs took hold buffers
that cost them what they gained. The skew limit of B took the descriptor
link's registers, which had stood 15 ps before the mean at SS and 23 ps
after it at FF, to the mean. Moving the clock pin to the channel between
slice 1 and slice 2 cut the trunk to 375 um, the partition pins to 179 to
199 ps at SS, and the parting by about a third.

Sign-off read run C (rebuilt byte for byte on main) at +10.7 ps of setup
and -4.0 ps of hold at FF on two descriptor inputs, and 0.306 ns of slew at
slice 2's ``scan_en`` (limit 0.299). The flow picks one reference register
for both corners, the one nearest the mean at both, while sign-off picks
the nearest at each, and at FF the two differed by about 9 ps on those
ports; the ECO stage therefore keeps 10 ps of hold in hand. A held scan
enable carries no slew in the timer, so the ECO stage judges and repairs
its tree with the enable free. Run E, which left the enable free for the
whole route stage, timed the scan paths against the 640 ps clock
(-340 ps) and was dropped; run F, which only buffered the enable's port
net, left four pins over the slew limit.

4. Sign-off of the top
======================

The whole run of the top on commit 5b163ff (run G's layout)::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/setup/*: nothing fails under the pending row
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
   OPEN  goals        1 of 2 items passed
   figures: ... setup_slack_ns=0.00123 hold_slack_ns=0.000619 ...

Every check that measures the layout passed; the three rows were then
removed from ``signoff/pending``. The goal ``bench_port_gbps`` stays open
(record R17), and the record check differed from the figures of R15 until
the closing run recorded its own.

5. Project checks
=================

The project's checks on the routed netlists and hand-off parasitics of
commit 5b163ff (slice and clip of R15) give the following figures.

=========================================  ===================  ===================
Check                                      SS                   FF
=========================================  ===================  ===================
insertion delay, both levels               500.4 ps             334.8 ps
skew, both levels                          78.4 ps              57.7 ps
top to partition pins                      178.9 to 199.2 ps    117.5 to 132.7 ps
flat setup                                 -10.9 ps (50 ends)   +116.0 ps
flat hold                                  +13.4 ps             +3.8 ps
=========================================  ===================  ===================

Flat timing takes its reference register from the mean of all 113,018
registers, which the slices' registers dominate, while the top's sign-off
takes it from the top's 2,169. The top's registers stand 8 to 27 ps from
the partitions' means at SS (over the script's 20 ps budget for slice 1 and
the clip), so the flat view starts the descriptor and completion inputs
later than sign-off does and reads -10.9 ps on them, and -6.7 ps and
-4.9 ps on an ``axi_arready`` and a ``flit_ready`` path inside the slices.
Flat timing is listed as missed. The slices' port registers stay 26.1 ps
from their mean at SS (budget 25 ps), as in R15.

6. Not done
===========

The slices' port budgets were not changed, so the slices are final as in
R15. The hold padding that record R16 found spare (about a third of the
top's hold buffers) was not taken out. The top's margins at sign-off are
1.2 ps of setup and 0.6 ps of hold; the descriptor ports' window is the
narrowest, and layouts that differ only in the grid moved it by up to
23 ps.
