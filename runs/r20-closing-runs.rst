.. ==========================================================================
.. r20-closing-runs.rst -- closing whole sign-off runs of every level
.. ==========================================================================

=============================================
R20 Closing whole sign-off runs
=============================================

Each level of the first revision was taken through a whole run of the
sign-off command with ``--record`` on commit d692e1a, which holds the
testbench of record R17 and the top of record R19. The slice and the clip
are the layouts of record R15, whose pdn and routed databases rebuild byte
for byte from this commit; the top is that of run G of record R19. The
runs read the build folder of the working checkout. CI's fresh clone of
commit 4a0a279 built every level again from an empty build folder and an
empty HOME, and its final DEF of each level is byte-identical to the one
signed off (SHA-256 fd256e1d..., d137f658... and 59004749... for the slice,
the clip and the top). Later commits change the
testbench's comments, the records, the documents and the pending rows, and
add the second revision's scripts, which do not touch the first
revision's flow.

1. Runs
=======

``make signoff`` was started at 23:28 UTC with 12 jobs a run. The slice's
run was stopped by the kernel for memory at its mutants check, beside two
other engineers' runs of the testbench, and the top's run that followed the
clip's ended in errors when the disk filled. The clip's run stood. The top
and the slice were then run again on their own, as given in the following
table.

=====================  ===========  =====  ===================================
Level                  Commit       Jobs   Verdict
=====================  ===========  =====  ===================================
tce_clip               d692e1a      12     SIGNOFF PASS, 28 passed
tce_slice (stopped)    d692e1a      12     killed by the kernel at mutants
tce_top (first)        d692e1a      10     SIGNOFF FAIL, 27 passed; failed:
                                           levels (no whole run of the slice
                                           had judged its GDS); open: goals
tce_slice              d692e1a      8      SIGNOFF PASS, 28 passed
tce_top (second)       d692e1a      10     SIGNOFF FAIL, 27 passed; failed:
                                           levels (started before the slice's
                                           report stood); open: goals
tce_top (third)        d692e1a      14     SIGNOFF OPEN, 28 passed; open:
                                           goals
tce_clip_rev2          4a0a279      4      SIGNOFF PASS, 29 passed
=====================  ===========  =====  ===================================

2. Results
==========

The figures of the runs are given in the following table. The top's slack
counts the slices and the clip by their Liberty views.

=========  =============  ============  ============  ===========
Level      Setup, SS      Hold          IR drop       Power
=========  =============  ============  ============  ===========
slice      +13.4 ps       +3.0 ps       passes        177.7 mW
clip       +11.9 ps       +4.8 ps       passes        44.7 mW
top        +1.2 ps       +0.6 ps       passes        769.3 mW
=========  =============  ============  ============  ===========

The goal ``bench_port_gbps`` reads 734 Gb/s against 800 at the top and
stays open (record R17): the sector-aligned workload needs a change of the
merge's dispatch in the frozen RTL. The slice and the clip judge no
throughput goal. The top's levels check reads the partitions' reports when its run
starts, so both earlier runs of the top failed it: the first because the
slice's run had been stopped, the second because it started eight minutes
before the slice's run ended. Its third run started after the slice's
report stood, and passed every judged check, levels included::

   PASS  levels       2 of 2 items passed
   OPEN  goals        1 of 2 items passed
           fail bench_port_gbps: 734 (at least 800) [open: ...]
   SIGNOFF OPEN tce_top (not signed off): 28 passed; open: goals

The top's power check counts each partition with the power of its own
run, so the 58.5 mW of the second run left the slices out and the
769.3 mW of the third counts them.

3. Second revision
==================

The second revision's clip (record R18, its build of commit 6410f91 on the
first revision's clip of R15) was taken through a whole run of its own
configuration on commit 4a0a279, beside the top's run::

   SIGNOFF PASS tce_clip_rev2: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   figures: ... die_area_um2=24138 ... setup_slack_ns=0.020078
   hold_slack_ns=0.006628

Its frozen check passes (ports and logic of the first revision's clip), as
does its die-area goal of at most 24,144.1 um². The second revision's top
had no whole run: it misses setup by 12.1 ps in its own flow (record R18).

4. Not run
==========

The second revision's top had no whole run, and ``make signoff`` did not
run as one command to its end: its levels were run one by one as above,
and its project checks were those of record R19 on the same layouts. The
hold buffers that record R16 found spare were not taken out.
