.. ==========================================================================
.. design_review.rst -- findings on the plan and their fixes
.. ==========================================================================

=============================
Pitohui-TCE design review
=============================

The plan of Pitohui-TCE was reviewed before any design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the hazards of the design itself. Each finding below was shown by a failing
case, and the plan was changed as the fix column states. The Pitohui-TCE
specification and the interface specification carry the fixed design.
The testbench results are those of the 12 runs on the RTL of commit
e963182 and later, which all pass (run record R07), and a figure in Gb/s is that of the
slowest port. Results that have not been run yet are given as "to be run".

1. Plan review
==============

The findings of the plan review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With 4-byte elements, 96-byte rows and a 4 KB payload limit, one beat
       held packet offsets 4032 and 4064 of packet 0 and offset 0 of packet 1,
       and ordering by packet offset put the packet 1 sector on the line of
       offset 4032, which corrupted both packets.
     - serious
     - The merge places items by their position in the staging stream, which
       never restarts, and a packet boundary falls on a line (specification,
       section 2.7).
     - ``+test=boundary`` (a packet boundary inside one beat, and the end of
       one descriptor and the start of the next in one cycle)
     - pass
   * - R2
     - With ``flit0_ready`` held low and descriptors posted to ports 0 to 3 in
       turn, port 0 held all 64 slots after about 256 descriptors and ports 1
       to 3 stopped.
     - serious
     - Each port has 16 slots and its own credits in the top, and
       ``desc_ready[3:0]`` with ``desc_port`` lets a full port refuse only its
       own descriptors (interface specification, section 2.4).
     - ``+test=stall`` (one flit output held off for a long time, the other
       three at line rate, ``FIGURE stall_gbps``)
     - pass, 800 Gb/s
   * - R3
     - A 128-bit descriptor port took 8 cycles a descriptor, so 1 KB
       descriptors held every port to 400 Gb/s.
     - serious
     - The descriptor port is 256 bits (4 beats), setup takes at most 16
       cycles and overlaps the previous walk, and the 1 KB average is a
       stated condition (specification, section 3.3).
     - ``+test=workload`` (1 KB descriptors on all four ports,
       ``FIGURE port_gbps``), ``+test=stall`` (1 KB descriptors after a
       backlog, ``FIGURE desc1k_gbps``)
     - ``desc1k_gbps`` 800 Gb/s, pass. ``port_gbps`` 734.0 Gb/s misses the goal
       on merge steps, not on the descriptor port (specification, sections
       3.1 and 3.5).
   * - R4
     - A row of 8 bytes of leading fill, a 112-byte read and 8 bytes of
       trailing fill took three tracker entries, leaving 85 reads in flight,
       and an all-fill row of extent 16,384 at 4 bytes was one 64 KB piece
       that 32 KB of staging could never reserve.
     - serious
     - A read entry carries its row's fill, and fill goes into fill-only
       entries of at most 128 bytes only where a read entry cannot carry it
       (port slice, section 1).
     - ``+test=fill`` (an all-fill box of extent 65,535, and rows with 8
       bytes of fill on each side of a 112-byte read, ``FIGURE
       clipped_gbps``)
     - pass, ``clipped_gbps`` 392.8 Gb/s (reported)
   * - R5
     - Contiguous 80-byte rows read row by row took 12 beats for 640 bytes
       in five windows, 83% of line rate.
     - serious
     - A window that the previous entry of the descriptor read is not read
       again, and the entry shares that beat. Strided rows that touch more
       windows than they have 64-byte units stay a listed limit
       (specification, section 3.4).
     - ``+test=boundary`` (contiguous 80-byte rows, ``FIGURE rows80_gbps``),
       ``+test=strided`` (``FIGURE strided_gbps``)
     - pass, ``rows80_gbps`` 780.8 Gb/s and ``strided_gbps`` 496.0 Gb/s
       (reported)
   * - R6
     - At power-up the root gate enables came from flip-flops behind the same
       gates, so in the four-state simulation they stayed unknown and no
       flip-flop of a partition was ever reset.
     - serious
     - Each root gate is enabled while its partition is in reset, by a
       flip-flop on the ungated clock, and the reset is held for at least
       four cycles after the gate opens (specification, sections 7.2 and
       7.3).
     - the four-state reset check, ``+test=core_reset`` (a reset after a
       gated idle period)
     - pass, both
   * - R7
     - The reset reached the clip three stages after the west region, so
       ``desc_ready`` rose while the clip was still in reset, and one more
       stage would have dropped a beat and lost its credit for good.
     - serious
     - Credit counters reset to 0, receivers return their initial credits
       only after leaving reset, and every partition and port unit of the top
       takes the reset through the same stages and hold (specification,
       section 7.3).
     - ``+test=core_reset`` and ``+test=cfg_reset`` (a reset in mid-traffic,
       and an access in the first cycle after each reset ends)
     - pass
   * - R8
     - With a stride_0 of 0, compaction kept one copy of the repeated element,
       so a packet got 4 of its 128 bytes, and a descriptor with an extent of
       0 sent no flit and never completed.
     - serious
     - Such descriptors are invalid, and setup completes them with status 1
       and sends nothing (interface specification, section 2.3).
     - ``+test=invalid`` (each invalid case, followed by a valid descriptor on
       the same port)
     - pass
   * - R9
     - A 107-bit header field beside each row made four row links of about
       169 wires, 676 nets where an 11 um strip has 400 tracks on M4 and M6.
     - serious
     - The header streams over a 16-bit lane, a row link is 79 wires,
       completions share one bus, scan moves to the north strip, and both
       strips are 12 um, so the widest crossings are about 240 and 320 nets
       of 437 tracks (specification, section 8.5).
     - global route of the top with no overflow, and a strip congestion
       picture in its run record
     - met, no overflow once the channel after slice 3 was widened to 10 um
       (run record R09), and a demand map of both strips from the route
       guides (run record R11)
   * - R10
     - With the pin channels counted as placeable, a 176 x 180 um slice at
       62% overall put 88% to 92% in the region north of the band.
     - serious
     - Pin channels and halos count as blocked, the slice is 176 x 196 um
       with 90 um north of the band, and utilization is reported by region
       (specification, sections 8.3 and 8.6).
     - the floorplan check script (north and south regions), global route of
       the slice
     - met, 62.3% north and 53.9% south (run record R03), and no overflow in
       the slice's global route (run record R04)
   * - R11
     - A repeated RVT line on M6 costs about 0.5 ps/um at the slow corner, so
       the 766 um trunk to the clip took close to 390 ps before fan-out and
       derate, and top plus partition came to about 687 ps against 650.
     - serious
     - An M6 trunk with low-Vt clock buffers about every 150 um, and a
       division of 280 ps for the top and 320 ps for a partition, revised
       from the first trial tree (specification, section 9.1). The kit's M6
       has no double width that the router lays, so the trunk takes double
       spacing, SLVT buffers and two equal branches from the middle of the
       south strip.
     - clock runs: the insertion delay and skew script on the first full
       pass, at the slow and fast corners
     - met on the routed design: 648.2 ps of insertion delay and 57.8 ps of
       skew at SS across both levels, with the top's trunk at 322 to 340 ps
       against its 280 ps share (run record R13; 733.7 ps and 134.5 ps in
       run record R11). With the top's clock pin moved from the west edge to
       the south edge between slice 1 and slice 2, the trunk is 375 um and
       the insertion delay 500.4 ps at SS, with the partition pins at 179 to
       199 ps (run record R19).
   * - R12
     - Four staging pairs with 8 um pin channels measure 165.76 um, and two
       8.36 um trackers at the ends of the band made 182.48 um in a 176 um
       slice.
     - serious
     - The trackers stand in the north region above the outer staging
       macros, with their pins facing the response registers
       (specification, section 8.3).
     - the floorplan check script (no overlap, macros inside the core,
       orientation)
     - pass (run record R03)
   * - R13
     - The 60 ps of skew allowed inside a partition let the flit registers
       sit 42 ps from the mean arrival, outside the sign-off window for port
       registers, which is about 30 ps at 640 ps.
     - minor
     - Port registers are clocked within 25 ps of the mean arrival of their
       partition, at the slow and fast corners (specification, section 9.1).
     - clock runs: the sign-off clock check at each level
     - pass at every level: the clip with 16 ps (run record R05), the slice
       with 14 ps (run record R08), and the top (run record R10)

2. Second set of cases
======================

A second set of cases was worked through the plan, and gave the findings in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Two descriptors of one port read the same window, which was written in
       memory between them, and the second shared the beat of the first and
       sent the old data.
     - serious
     - The record of the last window read is cleared at the start of each
       descriptor, so its first read is always issued (interface
       specification, section 5).
     - ``+test=cases`` (memory changed between two descriptors)
     - pass
   * - S2
     - A row of extent 65,535 at 4 bytes with only its last elements in
       bounds put about 262,000 bytes of leading fill on its one read entry,
       more than the 32 KB of staging, so the reservation never succeeded and
       the port hung.
     - serious
     - A read entry carries at most 128 bytes of leading and 128 bytes of
       trailing fill, and fill beyond that goes into fill-only entries of at
       most 128 bytes (port slice, section 1).
     - ``+test=fill``
     - pass
   * - S3
     - After a core reset in mid-traffic, responses to reads issued before
       the reset reached the empty tracker and were paired with the first
       entries of new descriptors, which then sent old data.
     - serious
     - The specification requires the NoC to discard every outstanding
       response of a port while ``core_rst_n`` is asserted (interface
       specification, section 5, and integration notes, section 4).
     - ``+test=core_reset``
     - pass
   * - S4
     - A credit that returned to a partition while its root clock gate was
       closed was not counted, so after enough gated idle periods the sender
       ran out of credits and its link stopped.
     - serious
     - Link input registers and credit counters run on the ungated clock
       (partition links, section 1, and specification, section 7.2).
     - ``+test=cases`` (isolated descriptors with long stalls),
       ``+test=regs``
     - pass
   * - S5
     - Contiguous 64-byte rows that start 32 bytes into a window cross a
       window boundary every other row, and at one tracker entry a cycle they
       took three entries for two rows, about 530 Gb/s.
     - serious
     - The read planner joins a row that continues the previous one in
       memory, so contiguous rows take one entry for each window (port slice,
       section 1). A descriptor's last lone sector and the next descriptor's
       first sector share a merge cycle, from two beats, and the planner
       starts a descriptor's rows in the last cycle of its setup (port
       slice, sections 1 and 4).
     - ``+test=boundary`` (``FIGURE joined64_gbps``)
     - pass: 800 Gb/s with 1 KB descriptors (run record R14), up from
       752 Gb/s (R07) and about 530 Gb/s before the rows were joined
   * - S6
     - With 4-byte elements and a base 2 bytes past a multiple of 4, one
       contiguous element in 32 lay across a 128-byte window boundary, which
       no tracker entry can describe, so its bytes were lost.
     - serious
     - A descriptor whose base is not a multiple of the element size is
       invalid (interface specification, section 2.3).
     - ``+test=invalid``
     - pass

3. Second revision
==================

The plan of the second revision, which cedes the east strip, was reviewed
in the same way before its layout was built. Its findings are listed in the
following table, with the results of run record R18.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The flow sets the clip beside an 8 um channel and the top places it
       after a 10 um one, so the die is the width parameter plus 1.728 um.
       Set to the specification's 867.9 um, the parameter gave a die of
       869.628 um that ceded 16.1 um (13.6%), and the integration notes gave
       866.2 um.
     - serious
     - The width parameter keeps its first-revision value, and the second
       revision's settings take the 17.8 um strip off the first revision's
       clip and die (867.928 um). The integration notes give 867.928 um
       (specification, section 11.1).
     - the second revision's die-area goals (at most 24,144.1 and
       208,058.8 um², at least 15% ceded), the floorplan check's outline
       lines
     - pass: clip 24,138 um² and top 208,050 um² (sign-off goals)
   * - E2
     - The same cells in the narrower clip fill about 65% of its free core
       before repair and 66.6% after it, above the placer's target density
       of 0.65, which leaves no room to spread.
     - serious
     - The second revision's clip is placed at a target density of 0.78,
       13 points above its utilization as in the first revision
       (specification, section 11.2).
     - the clip's placement and global route
     - pass: placed at 66.8%, no overflow at global route, +9.0 ps routed
   * - E3
     - The floorplan check held the clip to 52% +- 4, so the second
       revision at about 65% would fail it on every build, and the locked
       die-area goal of 28,410 um² does not describe the new outline.
     - serious
     - The floorplan check takes the second revision's targets
       (``--revision 2``: 65% and the new outline widths), and the clip's
       own goal bounds its die area (specification, section 11.2).
     - the floorplan check of the second revision's clip, sign-off's goals
     - pass: starting 66.01%, placed 66.83%; goals 2 of 2
   * - E4
     - The top's setup on the slices' ``flit`` and ``axi`` ready inputs
       (-38.5 ps, run record R15), the slices' port registers at 26.1 ps
       from their mean and ``port_gbps`` need the slice, which the change
       order freezes.
     - serious
     - None in the second revision: the slice is the first revision's.
       The inherited items are named in the specification, section 11.4,
       and in ``signoff/pending``.
     - the second revision's flow and flat timing, the clock tree script
     - open: the ready inputs meet on the first revision's final top, the
       slices' port registers stay 26.1 ps from their mean, and
       ``port_gbps`` is the first revision's
   * - E5
     - The first revision's top misses its static drop share (5.70% on VDD)
       and has V6 spacing markers in its grid's via arrays, and the second
       revision keeps that grid. Over the clip one pair of M7 straps and
       the VDD M9 strap at 868.8 um fall in the ceded strip.
     - serious
     - The second revision takes the top's grid settings from the first
       revision's, so its fix (commit 16cf2b8, V6 cuts 78 nm apart and
       strap stacks over the partitions' pins) carries over. Its strap
       offsets are unchanged over the slices.
     - the second revision's top sign-off (ir, drc) and clip sign-off (ir)
     - clip: pass, 0.36% on VDD and 0.32% on VSS; top: not run
   * - E6
     - Stitching the chains again after the new placement rewires SI pins,
       which a frozen logic check refuses, and the new outline keeps no
       placement or clock tree.
     - serious
     - Each level starts from the first revision's final netlist with its
       scan chains stitched and is not stitched again. Its ``[frozen]``
       table keeps ports, logic, pins and pin order (specification,
       section 11.3).
     - sign-off's frozen check at each level, the floorplan check's chains,
       the scan shift script
     - pass: frozen 4 of 4 at the clip and the top, all 40 chains shift
       their length
   * - E7
     - The GDS writer records the time, so a slice GDS rebuilt from a clean
       checkout differs from the delivered one in its header.
     - serious
     - The second revision never rebuilds the slice and merges the first
       revision's file. The script compares that file with the delivered
       one byte for byte, and the slice cell in the merged GDS by its
       shapes and placements.
     - the pin and slice GDS script, seen to fail on a copy with one byte
       changed
     - pass: identical digest, 275 cells equal
   * - E8
     - Built under the level names, the second revision would overwrite
       the first revision's databases and sign-off reports.
     - serious
     - The second revision builds under ``build/revision2``, and its
       sign-off configurations are named ``tce_clip_rev2`` and
       ``tce_top_rev2``, whose top reads the second clip's run.
     - both revisions built side by side in one checkout
     - pass
   * - E9
     - The clip's clock pin does not move, so the trunk is no shorter, and
       the first revision's insertion delay of 650.7 ps stays over 650 ps.
     - minor
     - The second revision uses the first revision's top tree and its
       balance, so the fix of the first revision's top carries over: its
       clock pin on the south edge between slices 1 and 2, and its
       registers aimed between the slices' and the clip's mean arrival.
     - the clock tree script on the second revision
     - pass: 538.6 ps at SS (655.4 ps on the top of run R15)
   * - E10
     - Section 9.1 put the clip's clock pin at the middle of its west edge,
       about 114 um from where the layout has it.
     - minor
     - Section 9.1 gives y = 6.06 um, the height of the trunk.
     - the floorplan check's pin lines
     - pass
   * - E11
     - The figures of section 11 were loose: the column moves 17.712 um,
       the core is 98.496 um wide in rows, and the start is about 65%.
     - minor
     - Section 11 gives the figures of the built floorplan and of the
       floorplan check.
     - the floorplan check on the second revision
     - pass

4. Paired merge step
====================

A change of the merge's dispatch, which pairs an entry's last sector with
the next entry's first sector, was reviewed in the same way from the
requirements and the documents (run record R21). The change was not taken
into this release, so the fixes below are those of the documents, and the
cases stand as goals of the top's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - 160-byte rows, three at a 224-byte pitch in four planes at 768
       bytes, in 1,920-byte descriptors: a step that ends an entry and a
       one-sector next entry leaves the dispatch without the entry after
       them, so the next sector goes alone, 32 steps for 30 lines
       (750 Gb/s).
     - serious
     - Proposed: an entry intake that holds one entry more. The change was
       not taken, and the case is listed.
     - ``planes_gbps`` in ``+test=boundary``, a goal of the top
     - open: 665.6 Gb/s on this RTL, 748.8 on the change
   * - P2
     - The first descriptor after idle of 128-byte rows at a 160-byte pitch,
       and a 1 KB descriptor from sector 3 after a 1,088-byte one, each take
       17 steps for 16 lines under the change, against the 16 that its text
       claimed.
     - minor
     - The claim went with the change, which was not taken.
     - not run
     - not taken
   * - P3
     - The specification, the port slice document and the interface
       specification stated the change's rule differently in three places.
     - minor
     - The documents keep the rule of the RTL that was taken.
     - reading of the documents
     - closed
   * - P4
     - The change edited RTL that the documents call frozen, and had no
       record of its layout, equivalence or mutants.
     - serious
     - Record R21 gives what was run on the change, and the RTL stays that
       of commit 34ddb70.
     - run record R21
     - closed
   * - P5
     - 64-byte rows at a 128-byte pitch that start 96 bytes into a window
       take one beat a row, not two, so the stated reason for their
       400 Gb/s was wrong.
     - minor
     - Section 3.4 of the specification gives the tracker entries a row as
       the cause.
     - ``strided_gbps`` (reported)
     - closed

5. Completion place, read latency and two-window first rows
============================================================

Three faults of the slice's RTL were found after release 1.2 and mended in
one change, which was reviewed in the same way from the requirements and the
documents before its layout (run record R28). The testbench runs that cover
each case fail on the RTL of commit 940c6ac and pass on the mended RTL of
commit a141a4c.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - With ``cpl_ready`` at 1, four ports each sending twenty 128-byte
       descriptors of one packet of two flits ran short of completion
       places, and from about the ninth descriptor the second flit followed
       the first after 1 to 3 cycles with ``flitN_valid`` at 0 and
       ``flitN_ready`` at 1 (90 such cycles). With ``cpl_ready`` held at 0,
       port 1's eleventh 512-byte descriptor sent 7 of its 8 flits and held
       the last until ``cpl_ready`` rose, 2,780 cycles later.
     - serious
     - Read-out takes the completion place when it reads the first line of
       a packet that ends a descriptor, not its last line, so a started
       packet waits only for ``flitN_ready`` and a port held up by its
       completions stops between packets (specification, section 2.10).
     - the packet check of every testbench run, and the two completion
       loads of ``+test=stall``
     - pass: 0 such cycles, against 90 and 2,780
   * - M2
     - All four ports read 1 KB descriptors of sixteen 64-byte rows at a
       128-byte pitch, one read a row, with every beat accepted 255 cycles
       after its address, one a cycle. Each port ran at 777.6 Gb/s: setup
       waited on the planner's full queue of 16 descriptor contexts in more
       than half of the cycles, and a read held its place in the read count
       from its entry's push until a cycle after its beat was accepted, with
       the room flag registered on top, so a place turned over in the
       latency plus 3 cycles.
     - serious
     - The context queue holds 20 records. A read is counted from the edge
       that presents its address until its beat is accepted at the AXI
       port, and the place is taken by the next address presented at the
       edge that accepts the beat, so it turns over in the latency plus one
       cycle and 256 places cover 255 cycles with at most 256 reads
       outstanding. Staging and the tracker cover the same figure
       (specification, section 3.2).
     - ``latency_gbps`` in ``+test=latency``, where the AXI model accepts
       every beat exactly 255 cycles after its address
     - pass: 800.0 Gb/s, against 777.6
   * - M3
     - At ``SECTORS`` = 4, 1 KB descriptors of 16 contiguous 64-byte rows
       whose first row starts 96 bytes into a window ran at 752.8 Gb/s, and
       2 and 4 KB descriptors at 32/33 and 64/65 of line rate. The first row
       needs two new read entries, the read planner's entry generator gave
       them in two cycles, and the row intake stopped for one of them.
     - minor
     - The generator gives both read entries of a row that does not
       continue the previous one and lies in exactly two windows in one
       cycle. The second entry waits in a spare place ahead of the tracker,
       which still takes one entry a cycle, and takes the extension of the
       next row there, so neither the staging reservation nor the beat
       sharing changes (port slice, section 1).
     - ``cross96_gbps`` in ``+test=window``, on a build whose slices have
       ``SECTORS`` = 4
     - pass: 800.0 Gb/s, against 752.8. At ``SECTORS`` = 2 the merge keeps
       ``start96_gbps`` at 752.0 Gb/s, and ``reads1k_gbps`` rises to
       800.0 Gb/s
