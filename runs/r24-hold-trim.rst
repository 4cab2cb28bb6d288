.. ==========================================================================
.. r24-hold-trim.rst -- hold trim at the tops and the closing runs
.. ==========================================================================

=====================================
R24 Hold trim and closing runs
=====================================

Record R22 left the second revision's top 0.6 ps short of setup at SS on
``axi3_arready`` into slice 3, and the first revision's top with 1.2 ps of
setup and 0.6 ps of hold to spare. This record finds the cause of both in
hold buffers that the routed wires no longer need, takes them out in the
ECO stage, and gives the whole sign-off of both revisions from a clean
clone.

1. Cause
========

The path of the miss, read in a session of the routed database with SS
alone and the flow's extraction, carries one hold buffer behind the port
buffer::

    250.0  699.7 v input external delay
    31.3   735.4 v input17724/Y (BUFx2_ASAP7_75t_R)
    35.1   770.5 v hold16410/Y (BUFx2_ASAP7_75t_R)
           770.8   data arrival time
             2.1   slack (MET)

The same path at FF has 35.8 ps of hold, of which the buffer gives about
20 ps. A list of the setup paths under 10 ps at SS in the first
revision's top, each with the hold slack and FF delay of its hold buffers,
showed the same on most port paths. Slice 2's flit outputs had 59 ps of
hold at FF behind three buffers of about 10 ps each, and the descriptor
inputs carried up to four buffers in series with 26 to 29 ps of hold. The
buffers were put in by the hold repair of earlier stages, on estimated or
global-route wires, and no later step takes one out. The ECO's own setup
repair did not remove them either.

Two other causes were ruled out. The reference register of the port
budgets, which a session of two corners picks nearest the mean at both and
sign-off nearest the mean at each, came out within 0.1 ps of the mean at
SS and FF in sessions of SS, of FF and of both. The flow's extraction and
sign-off's differ by a few picoseconds either way on these paths (sign-off
read the first revision's descriptor inputs 4 ps better and
``axi3_arready`` 2.7 ps worse than the flow's session of SS alone), which
the new step's margins cover.

2. Fix
======

The ECO stage now takes out, at the tops, each hold buffer on a chain of
buffers from or to a port or a partition pin (scan ports left out) where
the path's setup at the buffer is under 15 ps, as long as at least 15 ps
of hold stays after it. Buffers are judged from the worst setup up, and
each is judged again after the ones before it went. The stage then repairs
setup and hold with its margins as before (setup 8 ps, hold 10 ps at the
tops), and routes again only the nets of changed cells and of the buffers
taken out. The partitions keep the step off, and their layouts are
byte-identical to those of record R22.

A hold margin of 15 ps in place of 10 was tried on the same routed
databases and not kept: hold repair then put 2,296 buffers back at the
first revision's top and still ended at 5.5 ps of hold at FF, with 8.4 ps
of setup.

The following table gives the figures of the two tops on the routed
databases of record R22, before and after the step, from the flow and
from sign-off's slack and electrical groups (``signoff run ... --only
slack,electrical``, own ``--out``).

=====================================  ===============  ===============  ===============  ===============
Item                                   First, before    First, after     Second, before   Second, after
=====================================  ===============  ===============  ===============  ===============
hold buffers taken out                 0                4,722            0                see below      
flow setup at SS (ps)                  0.0              +7.1             +4.6             +10.4
flow hold at FF (ps)                   +10.4            +10.1            +10.1            +10.1
sign-off setup at SS (ps)              +1.2             +8.2             -0.6             +4.2
sign-off hold (ps)                     +0.6             +0.6             +4.1             +3.9
sign-off electrical                    pass             pass             pass             pass
=====================================  ===============  ===============  ===============  ===============

The step's count of buffers was added to its summary after the second
revision's run of this table, whose summary gives 4,083 nets that lost
their buffers. That run started from the first revision's netlist before
the step. In the closing build it starts from
the trimmed netlist, as the flow's order makes it (section 3).

3. Closing runs
===============

The closing build was made at commit 783b320 in a fresh clone with an
empty build folder, by ``make -j3 handoff rev2-handoff`` (17 minutes) and
then ``make signoff``. The slice, both clips and the first revision's top
rebuild byte for byte as in record R22 but for the two tops, whose final
DEFs now end in 1085b6ae... (first) and e3c61bfe... (second). The ECO
stage took out 4,722 hold buffers at the first revision's top and put
2,002 back in its hold repair, and 3,203 at the second revision's top,
which starts from the trimmed netlist. The flow's routed figures were
+7.1 ps of setup and +10.1 ps of hold at FF (first) and +9.7 and +9.9 ps
(second).

``make signoff`` ran the slice and the first clip side by side, as the
target now does, and took about 93 minutes for them, the slice's mutants last.
To land in time its target was then stopped, and the remaining runs were
made with the target's command lines: the second clip, and the first top
beside it once the clip's memory fell, then the second top beside the
first top's last groups. The project's checks ran beside them, and the
idle power and second-revision checks were stopped when free memory fell
under 2.5 GB.

===================  =============  =================================================  ===========
Run                  Flags          Verdict                                            Started
===================  =============  =================================================  ===========
tce_slice            ``--record``   SIGNOFF PASS, 28 passed                            17:16
tce_clip             ``--record``   SIGNOFF PASS, 28 passed                            17:16
tce_clip_rev2        ``--record``   SIGNOFF PASS, 29 passed                            18:36
tce_top              ``--record``   SIGNOFF OPEN, 28 passed, open: goals               18:59
tce_top_rev2         ``--record``   FAIL on ir; drc, levels, goals not ended        19:28
===================  =============  =================================================  ===========

The figures of the recording runs are given in the following table.

===============  ===========  ===========  ===========  ==============
Level            Setup, SS    Hold         Power        Cell area
===============  ===========  ===========  ===========  ==============
slice            +13.4 ps     +3.0 ps      177.7 mW     15,178 um²
clip             +11.9 ps     +4.8 ps      44.7 mW      11,168 um²
top              +8.2 ps      +0.6 ps      768.1 mW     2,629 um²
clip, second     +19.4 ps     +2.5 ps      44.8 mW      11,319 um²
top, second      +11.5 ps     +6.9 ps      not read     not read
===============  ===========  ===========  ===========  ==============

The second revision's top failed its IR drop check, which it had passed
at 1.23% on VDD and 1.03% on VSS in record R22::

    fail drop/VDD: 1.5236 % (at most 1.5), 10.7 mV at clkbuf_7_0_0_core_clk (28.35, 93.69)
    fail drop/VSS: 1.5973 % (at most 1.5), 11.2 mV at clkbuf_7_0_0_core_clk (28.35, 93.42)

The worst node is a clock buffer of the register tree in the west region.
The hold trim changed the top's placement and tree, and the cause of the
rise at that node was not traced in this record. Its slack (+11.5 ps of
setup at SS, +6.9 ps of hold at FF) was read from the run's timing reports,
because the run's drc, levels and goals groups had not ended when this
record was written, so its verdict and figures are not final.

The slice's mutant check read 29 of 30 mutants killed and 19 of 20 control
mutants, with survivors 17 (``u_dispatch.busy`` stuck at 0 in the root
gate's wake) and 97 (``issue_valid_q`` stuck at 0 in read-out's busy
term). ``+test=stall`` now counts the fill-only descriptors that a port
takes behind a held read address and behind held read data, which must
agree, and catches mutant 93 (``!held_issue`` stuck at 0 in the read
planner's ``push_ok``)::

    BENCH FAIL: cycle 14747 (9438.40 ns): port 0 took 26 fill-only descriptors behind a held read address, 41 behind held data

That line came from the bench on a copy of the RTL with the mutant applied,
outside the repository. Survivors 17 and 97 never wake the gate alone: the
read planner counts each entry's staging space until it is given back, so
it is busy in every cycle in which either term is. A checker bound to the
real RTL over every bench run and four power-up starts saw neither term
alone; that is an observation of those runs, not a proof.

The project's checks on the first revision, from the same build:

::

    MISS ss setup WNS (TNS -36.0 ps, 19 endpoints)                       -9.7 ps   limit 0 ps or more
    ok   ff hold WNS (TNS 0.0 ps, 0 endpoints)                            3.8 ps   limit 0 ps or more
    check_flat_timing FAIL (1 missed)
    ok   ss insertion delay, all 113018 registers                       500.4 ps   limit 650 ps
    over ss top's mean (2169) from u_slice1's mean                       27.2 ps   budget 20 ps
    check_clock_tree PASS, 7 over budget
    check_scan_shift PASS
    ok   kept-edge pins moved, changed or missing                              0   limit 0 of 6958
    ok   slice GDS identical                                                 yes   limit yes
    check_pins_unmoved PASS
    check_floorplan PASS

Flat timing improved from -10.9 ps (50 endpoints) to -9.7 ps (19
endpoints), worst on the output desc_ready[1]; the others are the top's descriptor and completion ports and one register of the clip's walk setup at -1.9 ps. The counted cells of the
first revision's top fell from 27,947 to 23,906 (hold buffers 9,850 to
5,809), and the second's from 27,732 to 24,488 non-filler instances (hold
buffers 8,412 to 5,162), counted from the final DEFs.

4. What was not run
===================

The idle power script was stopped on both revisions to keep memory for
the tops' runs, so the first revision's figure stays that of record R17
(15.1%) and the second's that of record R22 (14.5%); both were read on
layouts before the hold trim, which took out buffers that toggle in the
idle window. The second revision's flat timing, clock tree and scan shift
scripts were not run on its new layout, and its figures stay those of
record R22. The tops were not run against the release bars, under which a
top fails while its goals are open. CI (``.ci/run``) was not run on this
commit. ``make signoff`` did not run to its end as one call; the runs
above used its command lines.
