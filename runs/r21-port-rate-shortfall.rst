.. ==========================================================================
.. r21-port-rate-shortfall.rst -- cause of the sustained workload's miss
.. ==========================================================================

===============================================
R21 Cause of the sustained workload's shortfall
===============================================

On the RTL of fb4faa2, ``port_gbps`` of ``+test=workload`` was 798.8 Gb/s on
seed 1 and 796.8 Gb/s on seed 6, always on port 0. The run was repeated on
``+seed=1`` to ``+seed=6`` with a monitor bound into every slice in a copy
of the testbench build outside the repository. The monitor counted, per
cycle, merge steps, steps of a single sector, merge stalls, staging line
writes, line writes held back by a read of the same bank, staging line
reads, read-out idle cycles with and without a complete packet waiting,
and idle cycles of the flit output. The counts below cover the 2,000-cycle
window of ``port_gbps`` and the cycles of the aligned feed before it.

No step was lost to a merge stall (0 on every port and seed), read-out was
never idle with a complete packet waiting (0), and every idle cycle of the
flit output was a read-out cycle with no complete packet. The staging
lines written and not yet read (W - R in the table) are the backlog of
read-out.

====  ====  ==========  =====================  ================  ===========  =========
Seed  Port  Figure      Read-out idle before   Read-out idle in  W - R in     Single
            (Gb/s)      the window             the window        the window   steps
====  ====  ==========  =====================  ================  ===========  =========
1     0     798.8       61                     3                 61 to 63     2
3     0     799.2       62                     2                 63 to 65     0
5     0     799.2       62                     2                 63 to 63     3
6     0     796.8       55                     8                 57 to 65     1
6     1     799.2       31                     2                 33 to 33     2
6     3     799.2       9                      2                 9 to 9       3
====  ====  ==========  =====================  ================  ===========  =========

Two causes were found.

The first is the read-out rule of the interface specification, section 3,
by which a packet is sent only once all its lines are in staging. At two sectors a
cycle the merge assembles at most one line a cycle, the read-out rate,
so the backlog that covers a packet being assembled can only build up in
cycles in which read-out waits. Over the aligned feed the read-out of each
port waited in total about one packet of its payload limit, 55 to 65
cycles on port 0 (64 lines at 4 KB), 31 to 33 on port 1 (32 lines), 15 to
17 on port 2 and 7 to 10 on port 3. The ports with the smaller limits
finish this before the window, but port 0 waits each time a packet longer
than its backlog arrives, and on seeds 1, 3 and 6 this happened inside the
window. On seed 6 the merge of port 0 took a step in every cycle from the
start of the feed, with no stall and one single sector, yet read-out waited
8 cycles in the window, all between cycles 900 and 1,000 of the feed, as
the backlog rose from 57 to 65 lines.

The second is a merge step of a single sector, which costs half a line.
All 34 such steps in the windows of the six seeds and four ports carried
the lone last sector of an entry whose next entry had not reached the
dispatch, in 29 of them with its beat also missing. The line writes held back by a read of the
same bank moved this cost by a cycle but did not add to it.

Each cause was checked by changing one thing in the copy, as the
following table gives. Neither change is a design candidate, because the
settling time is the testbench's and the staging macros are single-port.

==========================================  ======  ======  ======  ======  ======  ======
Copy of the build                           Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6
==========================================  ======  ======  ======  ======  ======  ======
fb4faa2 as it stands                        798.8   800.0   799.2   799.2   799.2   796.8
window 4,000 cycles after the first flits   799.2   799.2   799.2   799.2   799.2   799.2
staging banks free of read and write clash  798.8   799.6   799.2   799.2   798.8   796.8
==========================================  ======  ======  ======  ======  ======  ======

With the backlog settled, every seed gives 799.2 Gb/s. The ports that fall
short lose two flits each, to single-sector steps in the window or to
read-out waits that restore the backlog after earlier ones, because half a
line lost by the merge is paid by read-out when the next packet of the
largest size is assembled. With conflict-free banks the figures are
unchanged within a flit or two, so the read priority over writes was not a
cause.

No change of the slice was made. Sending a packet before its last line is
written would break the packet rule of the interface specification, and
holding a complete packet back until the backlog covers one of the largest
limit would break its read-out limit of 6 cycles. The merge can only gain
rate over read-out with more sectors a cycle. Removing the single-sector
steps alone would not bring every seed to 800 Gb/s, because the first packet
of the largest size can still come inside the window, as on seed 6. Why each
next entry was late at the dispatch was not traced further, and whether seed
1 would reach 800 Gb/s without single-sector steps was not tried. The
monitor and the two changed copies are not part of the repository, so the
counts of this record cannot be rebuilt from it.
