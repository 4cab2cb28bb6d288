.. ==========================================================================
.. r22-release.rst -- second revision closure and the release 1.0 runs
.. ==========================================================================

=============================================
R22 Second revision closure and release runs
=============================================

The second revision's top had missed setup by 12.1 ps in its flow (record
R18) and had never had a whole sign-off run. Three causes were found in
it, each fixed in the second revision's own settings or scripts, and then
every level of both revisions was taken through one ``make signoff`` with
the release bars, from a clean clone and an empty build folder.

1. Second revision
==================

The register tree's root delay cells stood beside the root that the tree
builder had placed 68 um from the clock port, and hung 12 fF of wire on
the port's net. Every partition pin came 21 ps late at SS, and the top's
registers with them, so the derates parted the descriptor inputs' reference
register from their capture registers by more. The arrivals at the trunk's
first buffer, from a session on the clock tree's database::

    first revision    clock_trunk_buffer_root/A ss 7.1   u_slice0/core_clk ss 192.1
    second revision   clock_trunk_buffer_root/A ss 28.6  u_slice0/core_clk ss 220.5

A setting of the top's clock tree now puts those cells at the port in the
second revision. The first revision keeps them beside its root, which the
tree builder put beside the port, and its databases rebuild byte for byte.

The first whole run of the second revision's top then failed its
electrical check on 22 pins over the slew limit, the worst 1.42 ns at
``rebuffer14615/A`` on ``scan_in[30]``. The second revision keeps the first
revision's port buffers and holds their nets from repair, but global
placement had pulled 91 of those buffers over 50 um from their pins, up to
474 um, onto nets that repair may not buffer. They are now put back at
their pins after global placement, as the first revision's buffers stood.

The same run failed min_period at the clip's clock pin by 0.7 ps. The
clip's timing view read its setup registers' 57-bit sums 10 ps worse than
its routed report, so at +7.7 ps there the view's minimum period of
``core_clk`` came to 641.0 ps. The second revision's clip now keeps 10 ps
of setup in its repair on the global routes and 16 ps in its ECO, and its
view's minimum period is 636.6 ps. A last ECO margin of 12 ps for the top
changed its routed slack by 0.1 ps and was not kept.

==========================================  ==========  ==========  ==========  ==========
Second revision's top, SS                   R18         root delay  port        clip
                                                        at port     buffers     margins
==========================================  ==========  ==========  ==========  ==========
routed WNS in the flow (ps)                 -12.1       +2.0        -5.2        +4.6
hold SS / FF in the flow (ps)               17.4 / 1.7  28.9 / 8.2  23.1 / 9.9  26.8 / 10.1
pins over the slew limit                    not read    22          0           0
clip view's minimum period (ps)             640.7       640.7       641.0       636.6
==========================================  ==========  ==========  ==========  ==========

Sign-off's slack and electrical groups on the last column passed every
electrical item and min_period, with hold +4.1 ps, and missed setup by
0.6 ps on one input, ``axi3_arready`` into slice 3 behind a hold buffer.

2. Release runs
===============

``make signoff`` was started at 05:19 UTC in a fresh clone of commit
4a13912 with an empty build folder, and built every level of both
revisions. Its first level runs stopped at once, because the target then
asked for ``--record`` and ``--release`` together, which the sign-off
command refuses ("CI and releases compare figures with the record; write
it in a run of your own"). Commit 4462946 lets ``SIGNOFF_RELEASE_LEVELS``
name the runs that take the release bars, and ``make signoff`` was started
again in the same clone at that commit, on the build that the first call
had made, with every run recording. Its three partition runs side by side
took the machine to its memory limit, and the kernel stopped the second
revision's clip; that run and the two tops were then made one at a time,
with the command lines of the target. The slice and clip layouts are
byte-identical to those of record R20 (final DEFs fd256e1d... and
d137f658...), as is the first revision's top (59004749...). The second
revision's clip and top end in cfbfcd06... and 43aad454....

With the record written, the slice and both clips were run once more with
``--release``, the slice beside CI. The tops were not: a release run of a
top, whose goals are open, fails under the release bars, by which nothing
may be open, and each takes over half an hour.

===================  =============  ===========================================  ===========
Run                  Flags          Verdict                                      Started
===================  =============  ===========================================  ===========
tce_slice            ``--record``   SIGNOFF PASS, 28 passed                      05:39
tce_clip             ``--record``   SIGNOFF PASS, 28 passed                      05:39
tce_clip_rev2        ``--record``   stopped by the kernel for memory             05:39
tce_clip_rev2        ``--record``   SIGNOFF PASS, 29 passed                      06:15
tce_top              ``--record``   SIGNOFF OPEN, 28 passed, open: goals         06:38
tce_top_rev2         ``--record``   SIGNOFF OPEN, 28 passed, open: slack, goals  07:13
tce_clip             ``--release``  SIGNOFF PASS, 29 passed                      06:25
tce_clip_rev2        ``--release``  SIGNOFF PASS, 30 passed                      07:01
tce_slice            ``--release``  SIGNOFF PASS, 29 passed                      07:54
===================  =============  ===========================================  ===========

3. Results
==========

The figures of the recording runs are given in the following table. A
top's slack counts the slices and the clip by their Liberty views.

===============  ===========  ===========  ===========  ==============
Level            Setup, SS    Hold         Power        Cell area
===============  ===========  ===========  ===========  ==============
slice            +13.4 ps     +3.0 ps      177.7 mW     15,178 um²
clip             +11.9 ps     +4.8 ps      44.7 mW      11,168 um²
top              +1.2 ps      +0.6 ps      769.3 mW     2,891 um²
clip, second     +19.4 ps     +2.5 ps      44.8 mW      11,319 um²
top, second      -0.6 ps      +4.1 ps      768.8 mW     2,852 um²
===============  ===========  ===========  ===========  ==============

Both tops are open on their goals, the throughput of record R21::

   OPEN  goals        1 of 8 items passed, 0 s
           fail bench_port_gbps: 734 (at least 800) [open: ...]
           fail bench_pitch96_gbps: 616 (at least 800) [open: ...]

The second revision's top is also open on one setup path, as its slack
group found before the run::

   OPEN  slack        35 of 36 items passed, 219 s
           fail setup/func/SS: -0.000609 ns (at least 0), axi3_arready to u_slice3/axi_arready

4. Project checks
=================

The project's checks on the second revision, ``make rev2-check``,
``make check-pins-unmoved`` and the flat timing and clock tree scripts of
``make rev2-checks``, ran in the release clone during the runs. The
floorplan check passes at both levels, with the clip starting at 66.01%
against its target of 65%, and the comparison of the two revisions
passes::

    ok   kept-edge pins moved, changed or missing                              0   limit 0 of 6958
    ok   slice GDS identical                                                 yes   limit yes

Flat timing across the second revision's levels misses setup at SS by
23.2 ps on 264 of the top's descriptor inputs, with hold +13.4 ps at SS
and +1.9 ps at FF. Its clock meets the insertion delay (510.3 ps) and
skew (84.3 ps), and misses the budgets between the partition clock pins
(27.9 ps against 25) and between the top's mean and slice 2's (42.7 ps
against 20). The scan shift and idle power scripts of ``make rev2-checks``
were stopped once, because their simulation builds took the machine near
its memory limit beside two sign-off runs, and were run again beside the
slice's release run. Every one of the 40 chains shifts its length with no
bad bit (``check_scan_shift PASS``). Idle standard-cell power comes to 14.5% of full load (50.79 of 349.83 mW)
on the sustained workload, within the 15% limit (``check_idle_power
PASS``); its full-load window is the first 400 cycles of the bench's. The first
revision's checks were not run again: its layouts are those of record R19,
whose checks stand.

5. CI and what was not run
==========================

``.ci/run`` was run with an empty HOME in a fresh clone of commit 748e612,
which holds this record's layouts and scripts, and passed in 20 minutes,
against 52.6 minutes in record R20. The function groups of the three
levels now run side by side and beside the flow, and ended within 19
minutes, the top last. CI's memory stayed near 11 GB, so the slice's
release run was made beside it::

    SIGNOFF PARTIAL tce_top (not signed off): 5 passed; not run: gatesim, ...
    check_floorplan PASS
    commit 748e612 rc=0 minutes 20

The release runs of both tops and the first revision's project checks
were not run in this record, for the reasons given above. The
kernel's stop of the second revision's clip beside the other two
partitions means that ``make signoff`` as committed runs one partition
more at a time than this machine's memory holds when their simulation
builds meet.
