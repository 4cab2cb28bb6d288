.. ==========================================================================
.. r21-port-rate.rst -- sector-aligned rates and the paired merge step
.. ==========================================================================

============================================
R21 Sector-aligned rates and the paired step
============================================

The top's sign-off leaves one goal open, ``bench_port_gbps`` at 734.0 Gb/s
against 800 Gb/s (record R17). The requirements promise line rate at two
sectors a cycle for every sector-aligned row of 64 bytes or more, so the
testbench now measures the cases of the specification, section 3.1,
directly, and a change of the merge was tried against them. The change
was not taken into this release. Its commits are kept in the history
(fb4faa2 for the RTL, faf9c2b for its documents), and the tree holds the
RTL of commit 34ddb70.

1. Rates of sector-aligned rows
===============================

``+test=boundary`` gains six rates, each on all four ports with 300 cycles
of warm-up and a window of 500 cycles, from workloads that meet every
line-rate condition of the interface specification, section 6. The bench
prints them as goals, and both tops' sign-off configurations judge them at
800 Gb/s. The figures of the following table come from ``make bench`` at
commit 849dc98, simulator seed 1.

==================  ==========================================================  ========
Figure              Workload                                                    Gb/s
==================  ==========================================================  ========
``pitch96_gbps``    96-byte rows, each in one window, 1 KB descriptors          616.0
``pitch160_gbps``   160-byte rows from a window boundary                        665.6
``pitch128_gbps``   128-byte rows from sector 1, 2 KB descriptors               536.0
``start96_gbps``    1 KB descriptors of contiguous rows from sector 3           752.0
``reads1k_gbps``    1 KB descriptors of 128-byte rows over two windows,         710.4
                    one read a cycle
``planes_gbps``     160-byte rows, three at a 224-byte pitch in four planes     665.6
                    at 768 bytes, 1,920-byte descriptors
==================  ==========================================================  ========

The first four and ``planes_gbps`` are the merge's two cases of section
3.1. ``reads1k_gbps`` needs no pairing: the same rows in 2 KB descriptors,
and 128-byte rows in one window in 1 KB descriptors, run at 800 Gb/s, and
one port alone gives 713.6 Gb/s, so each descriptor of that workload loses
about two cycles ahead of the merge. The cause was not traced. Each figure
stands in the pending rows with its cause.

The flit sink's search for a packet's staging read applied its bound of
200 cycles before it took off the link's wait, so a long hold of the
output failed ``+test=random`` on seeds 3 and 5 of this RTL with "no
staging read of line 582 found". With the wait taken off first, seeds 1
to 12 pass. Sign-off runs seeds 1 and 2, which had passed.

2. Paired merge step
====================

The change let a step that would carry an entry's last sector alone also
take the next entry's first sector, within a descriptor as well as across
descriptors, and let a one-sector next entry end in that step, with two
beats popped in one cycle. Slot 1 of the dispatch selects from the eight
sectors of the head beat and the beat after it, and the response buffer
can present the beat still in its port register as either. The following
table gives the testbench figures, seed 1.

==================  ===============  ===============
Figure              RTL of 34ddb70   RTL of fb4faa2
==================  ===============  ===============
``port_gbps``       734.0            798.8
``pitch96_gbps``    616.0            800.0
``pitch160_gbps``   665.6            800.0
``pitch128_gbps``   536.0            800.0
``start96_gbps``    752.0            800.0
``reads1k_gbps``    710.4            710.4
``planes_gbps``     665.6            748.8
``strided_gbps``    496.0            624.0
``unaligned_gbps``  755.6            758.0
``readout_cycles``  4                4
==================  ===============  ===============

``port_gbps`` over seeds 1 to 6 was 798.8, 800.0, 799.2, 799.2, 799.2 and
796.8 Gb/s. Every run of ``make bench`` and of ``make bench-power-up``
passed, as did ``make reset-x``, and sign-off's design, bench and coverage
groups passed at the slice and the top (branches 99.8% and 99.9%). The
slice grew from 64,562 to 69,668 cells in synthesis and from 85,172 to
87,588 after routing, and routed at +11.0 ps of setup and +3.2 ps of hold
at FF, against +13.4 and +3.8 ps.

A review of the rule, from the requirements and the documents alone,
found a case that still loses half a step in the steady state. In
``planes_gbps``, a step that takes an entry's last sector and a one-sector
next entry ends two entries, and the entry after them has not reached the
dispatch's register, so the following sector goes alone: 32 steps for 30
lines, 750 Gb/s, as measured (748.8). Its proposed cure is an entry intake
that holds one entry more. The review also found that the text of the
specification and the interface specification disagreed on the rule in
three places.

The first revision's top routed at +5.6 ps of setup on the changed
slice's views. The second revision's top did not: its routed database
started the ECO with 3,032 endpoints short of hold, against 9 on the
unchanged slice, and the ECO's 9,854 hold buffers left the slices' flit
and AXI outputs at -37.6 ps::

    -37.6     732.5      0.0      53.5     2.3     3    13.0  u_slice2/axi_araddr[38] -> axi2_araddr[38]
    -30.7     634.9      0.0     105.3     1.2     4    12.5  u_slice2/flit_data[500] -> flit2_data[500]

The changed slice's output arcs are slower and its ports' hold windows
wider, and closing both tops on them needs new port budgets of the slice.
That, a new slice sign-off, both tops' sign-off and the second
revision's, and a fix of the review's case did not fit this release, so
the RTL stays that of commit 34ddb70.

3. Cause of the last flits
==========================

On the RTL of fb4faa2 the remaining shortfall was traced with a monitor
bound into every slice in a copy of the testbench build, outside the
repository, over ``+seed=1`` to ``+seed=6``. In the 2,000-cycle window no
merge step stalled, read-out was never idle with a complete packet
waiting, and every idle cycle of a flit output was a read-out cycle with
no complete packet. Read-out sends a packet only once all its lines are
written, and at two sectors a cycle the merge writes at most one line a
cycle, which is read-out's rate. The backlog that covers a packet being
assembled therefore builds only in cycles in which read-out waits, and
over the feed port 0 (4 KB packets) waited 55 to 65 cycles, about one
packet. The following table gives the counts of port 0.

====  ==========  ===================  ================  ==============  ==============
Seed  Figure      Read-out idle        Read-out idle     Lines written   Single-sector
      (Gb/s)      before the window    in the window     and not read    steps
====  ==========  ===================  ================  ==============  ==============
1     798.8       61                   3                 61 to 63        2
3     799.2       62                   2                 63 to 65        0
5     799.2       62                   2                 63 to 63        3
6     796.8       55                   8                 57 to 65        1
====  ==========  ===================  ================  ==============  ==============

A window that starts 4,000 cycles after the first flits gave 799.2 Gb/s on
every seed, and staging banks free of read and write clashes changed the
figures by a flit or two at most. The single-sector steps, 34 over the six
seeds and four ports, each carried an entry's last sector while the next
entry had not reached the dispatch. At two sectors a cycle the merge has no
rate to spare over read-out, so each lost half step is lost for good, and
line rate on a port with 4 KB packets needs a merge that never loses one.
Sending a packet before its last line is written would break the packet
rule of the interface specification, and holding packets back until the
backlog covers the largest one would break the read-out limit of 6 cycles.

4. Not run
==========

The mutant and gate-level runs, equivalence, the layout checks and idle
power were not run on the changed RTL, and its error-status paths had no
directed test in the repository's testbench. The monitor of section 3 and
the review's step model are not part of the repository, so their counts
cannot be rebuilt from it. The new search bound of the flit sink was seen
to pass where it had failed, and was not seen to fail again on a missing
read. The review also found that the interface specification states no
condition on the payload limit, though record R17 measured 756.0 Gb/s with
a limit drawn for each descriptor, and that case is not yet listed.
