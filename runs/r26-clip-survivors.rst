.. ==========================================================================
.. r26-clip-survivors.rst -- tests for the clip's surviving mutants
.. ==========================================================================

==============================================
R26 Tests for the clip's surviving mutants
==============================================

The whole runs of record R25 passed the mutants check at both clips but
left five mutants alive. The RTL and the draw stay as they are. Three
mutants now fail a new or wider check, and two change no output under any
input sequence. A review draw with another seed then left three more, of
which two now fail and one changes no output. The RTL is that of commit
34ddb70, which is frozen. The first runs below used the testbench and
configurations of commit 30609e2, and the closing runs those of commit
1d377a1.

1. Survivors
============

The survivors of R25 are listed in the following table, with the answer to
each.

=======  =======  ===================================================  ===========================================
Mutant   Draw     Change                                               Answer
=======  =======  ===================================================  ===========================================
9        all      ``wake`` stuck at 1, so the clip's root gate never   probe bench at the second revision's clip
                  closes (second revision's clip only)
96       control  port 3: ``inside_first_q`` loads in every setup      none, no output can differ (section 4)
                  step but step 3
100      control  port 1: ``link_addr`` loads in every cycle, not      row link probe (section 2)
                  only with a row
101      control  port 1: ``link_hdr_data`` loads in every cycle,      row link probe (section 2)
                  not only with a header word
108      control  port 2: ``first_index_q`` loads in every setup       none, no output can differ (section 4)
                  step but step 8
=======  =======  ===================================================  ===========================================

2. Row link words
=================

The partition links document did not say what a row link carries while its
valid is 0, so no check could judge those cycles, and a link register that
loads without a transfer was never seen. Its section 3 now states what the
RTL does: the clip's row link registers reset to 0 and load only with a
transfer, so the row and header words hold between transfers. The top's
pipeline stages load only with a valid beat and the slice's receiver writes
a word into its buffers only with its valid, so such a word changes no
output of the engine, and only the clip's own ports show it.

``tb/tce_link_probe.sv`` is bound to ``tce_clip`` and names only its ports,
so it binds in the RTL and in sign-off's flattened mutant builds alike. From
the third cycle of a reset each lane must read 0, and from then on a lane
must keep its reset value or its last word in every cycle with its valid at
0. The probe runs in the clip's probe bench under the define
``TCE_LINK_PROBE`` and in ``make bench``. A run fails if the probe is not
found once, or if it judges no word. The unmutated RTL passes both probe
runs from a power-up of zeros, of ones and from three random ones. From all
ones the probe judged 175,643 lane cycles in ``+test=regs`` and 60,547 in
``+test=workload``.

Each mutant fails it from every power-up that was tried. In sign-off's
runs, which start from all ones, the walker's address register and the
header bank, which no reset reaches, reach the link in the first cycle after
the reset hold::

    100: BENCH FAIL: cycle 165 (105.60 ns): row link 1: row word moved from 000000000000000 to 7fffffffffffffc with row_valid at 0
    101: BENCH FAIL: cycle 165 (105.60 ns): row link 1: header word moved from 0000 to ffff with row_hdr_valid at 0

From a power-up of zeros the mutants fail on traffic. Mutant 100 shows the
first row address of the next descriptor while the walker waits for a row
credit. Mutant 101 shows 0 once word 13 has gone, because the word counter
then selects no word, and word 13 is not 0 for tags of 64 or more::

    100: BENCH FAIL: cycle 257 (164.48 ns): row link 1: row word moved from 0000440001d2638 to 0000440001d27f8 with row_valid at 0
    101: BENCH FAIL: cycle 479 (306.56 ns): row link 1: header word moved from 0001 to 0000 with row_hdr_valid at 0

These came from ``+test=workload``. ``+test=regs`` fails at cycles 23,075
and 4,041.

3. Root gate at the second revision's clip
==========================================

The second revision's clip configuration had no probe bench, so no root
gate check ran there, and mutant 9, which keeps the gate open, survived. It
now has the same ``[[extra_bench]]`` as the first revision's clip. The
quiet-spell check of the specification's section 7.2 catches the mutant as
it did at the first revision::

    9: BENCH FAIL: cycle 205 (131.20 ns): root gate of the clip passed an edge 8 cycles into a quiet spell

4. Mutants that change no output
================================

Mutant 96 loads ``inside_first_q`` in every cycle but step 3, where the RTL
loads it in step 3 alone. The register is read only by the walker, which
copies it when it takes the result. That needs ``result_valid``, which is 1
only in step 13 and in the state ``DONE``. The register's inputs are
``used_q``, ``start_q`` and ``bound_q``, loaded in step 1, and
``room_carry_q``, loaded in step 2. ``step_q`` is one-hot and runs from
step 1 to step 13 in order, and a new step 1 starts only after the cycle in
which the result is taken, because ``read_grant`` needs ``read_request``,
which in the states ``RUN`` and ``DONE`` needs ``result_taken``. From step 3
to the cycle in which the result is taken the inputs therefore hold. The
mutant last loads the register at the end of step 12, or of a cycle in
``DONE``, from the same inputs that the RTL used at the end of step 3, so
both hold the same value whenever the walker can read it. They can differ
at other times, in steps 3 and 4, when the mutant still holds the value
loaded at the end of step 2 with the previous descriptor's
``room_carry_q``, and after an invalid descriptor, which leaves the setup
at step 2 and which the RTL never loads, but the walker does not read the
register then.

Mutant 108 loads ``first_index_q`` in every cycle but step 8, where the
RTL loads it in step 8 alone. The register is read only in step 9, as the
multiplier's operand when start_0 is negative. Its inputs are
``estride_q``, loaded in step 1, and the divider's ``lead_remainder``. The
divider loads in step 2 and runs in steps 3 to 6, so its remainder is final
from the end of step 6 until the next step 2. In step 9 the mutant holds the
value loaded at the end of step 7 and the RTL that loaded at the end of step
8, both from the same ``estride_q`` and the same final remainder.

Both arguments hold for every port and every input sequence from reset, so
no test can catch either mutant. They stay as survivors. Sign-off's proof
leaves them undecided within its time.

5. Review draw
==============

The draw is a sample, so the first revision's clip also ran
``--only mutants --seed 2`` on commit 30609e2. It drew 50 other mutants,
caught 28 of 30 and 19 of 20 in control logic (1 more proved equivalent),
and left the three survivors of the following table.

=======  =======  ===================================================  ===========================================
Mutant   Draw     Change                                               Answer
=======  =======  ===================================================  ===========================================
3        all      the clip's ``cpl_data`` is not reset                 link probe, completion link
13       all      port 3: bit 8 of the walker's dimension-3 leave      ``+test=fill``, alternating outer limits
                  limit stuck at 0
92       control  port 1: ``step_bytes_q`` loads in every cycle, not   none, no output can differ
                  only in step 2
=======  =======  ===================================================  ===========================================

The completion register of the clip behaves as its row link registers do,
which the partition links document, section 4, now states. The link probe
judges ``cpl_data`` by the same rule, and mutant 3 fails it in the first
cycles of reset from all ones, and from zeros in ``+test=regs`` at its core
reset, through which the register keeps its last record::

    3: BENCH FAIL: cycle 6 (3.84 ns): completion link: word ffffffff in reset, not 0
    3: BENCH FAIL: cycle 23048 (14750.72 ns): completion link: word 0005042b in reset, not 0

Every leave limit of the long outer dimensions in ``+test=fill`` had bit 8
at 0, so a stuck bit there was never seen. The run now also sends, on every
port and in every outer dimension, boxes whose enter and leave limits are
0x555 and 0xAAA, and 0x2AA and 0xD55, so that each of the low 11 bits of
those limits and of the end limit is 1 in one box and 0 in the other. The
scoreboard sees mutant 13 fill rows that lie in bounds, from zeros and from
all ones::

    13: BENCH FAIL: cycle 82168 (52587.84 ns): port 3: flit 4787: expected tag 00d3 last 0 bytes 0, seen tag 00d3 last 0 bytes 0; first differing lane 44: ...

Mutant 92 loads ``step_bytes_q`` in every cycle. Its inputs, ``estride_q``,
``stride_q[0]`` and ``size_q``, load in step 1, and it is read in step 8 as
the multiplicand and with the result, as the step field of the header. From
the end of step 2 until the result is taken the mutant loads it from the
same inputs as the RTL did at the end of step 2, so both hold the same value
whenever it is read.

These catches were first shown with the testbench of commit 1d377a1 on
sign-off's mutant sources of the review draw, built outside the checkout.
The review draw then ran again through sign-off on commit d27cbc0 and caught
30 of 30 and 19 of 20, with mutant 3 failing in ``+test=regs`` of the probe
bench and mutant 13 in ``+test=fill`` of the main bench. Mutant 92 stays as
a survivor.

6. Runs
=======

Each level ran ``signoff run CONFIG --only bench,coverage,mutants -j 4``
with a ``--out`` folder of its own, one after the other, and the review
draw ran ``--only mutants --seed 2``. The second revision took
``-D first=`` and ``-D build=`` with the first revision's and its own build
folders, as ``make signoff`` gives them. The results are given in the
following table.

================  =======  ===============  ========  ========  ===============  =============  ===============
Configuration     Commit   Verdict          Bench     Coverage  All              Control        Own bench alone
================  =======  ===============  ========  ========  ===============  =============  ===============
tce_clip          30609e2  SIGNOFF PARTIAL  15 of 15  100%      30 of 30, 100%   18 of 20, 90%  96.7%, 80.0%
tce_clip_rev2     30609e2  SIGNOFF PARTIAL  15 of 15  100%      30 of 30, 100%   18 of 20, 90%  96.7%, 80.0%
tce_clip          1d377a1  SIGNOFF PARTIAL  15 of 15  100%      30 of 30, 100%   18 of 20, 90%  96.7%, 80.0%
tce_clip_rev2     1d377a1  SIGNOFF PARTIAL  15 of 15  100%      30 of 30, 100%   18 of 20, 90%  96.7%, 80.0%
tce_clip, seed 2  30609e2  SIGNOFF PARTIAL  not run   not run   28 of 30, 93.3%  19 of 20, 95%  86.7%, 90.0%
tce_clip, seed 2  d27cbc0  SIGNOFF PARTIAL  not run   not run   30 of 30, 100%   19 of 20, 95%  90.0%, 90.0%
================  =======  ===============  ========  ========  ===============  =============  ===============

The runs without a seed drew the same 50 mutants as R25, with 3 more proved
equivalent, and left no new survivor. The two runs with seed 2 drew the
same 50 other mutants, with 1 more proved equivalent. In the closing run of
the first revision the 12 runs of the main bench took 14.8 s together,
6.0 s of it in ``+test=fill``, and the two runs of the probe bench 1.9 s,
16.7 s in all against sign-off's 40 s. Sign-off's ``rtl_simulation_s`` read
14.8 s there and 14.1 s in the second revision's closing run. Commit d27cbc0
changes only the probe's printed messages and the configurations' comments
after these runs.

7. Not run and open
===================

The probe bench does not bind at a release, so the clip's own bench alone
still misses the mutants that only the probes catch, because it cannot see
them from the top's ports. These are mutants 9, 100 and 101 of the draw, and
3, 9, 15 and 97 of the review draw. The slices' and the tops' configurations
were not given the link probe, and the second revision's top has no probe
bench at all. Gate-level runs, which take only the main bench, were not
repeated, although ``+test=fill`` changed.
