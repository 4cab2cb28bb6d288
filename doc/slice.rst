.. ==========================================================================
.. slice.rst -- port slice pipeline and internal formats
.. ==========================================================================

=========================
Pitohui-TCE port slice
=========================

A port slice turns the rows of its port into AXI reads and packets. The
front end (``tce_row_link_rx``, ``tce_read_plan``, ``tce_tracker``) plans the
reads. The back end (``tce_compact``, ``tce_rotate``, ``tce_merge``,
``tce_staging``, ``tce_readout``, ``tce_cpl_tx``) turns the responses and fill
into staged lines and sends them. This document fixes the records that pass
between the two.

1. Planning
===========

The read planner cuts the byte range of each row's in-bounds elements into
128-byte windows, one tracker entry a window. In a window at address W, the
row's elements lie at byte offsets lo, lo + S, lo + 2S and so on below hi.
The first window's lo is ``row_addr`` mod 128, and the offset of the first
element in the next window follows from lo and S without a division for
every window but a row's first. A row whose step S is over 128 bytes has one
element in each entry.

A row continues the previous one when both belong to the same descriptor,
the descriptor has no leading or trailing fill (L = T = 0), neither row is
all fill, and the row's first element lies S bytes after the previous row's
last element. Its elements then join the previous row's entries, so
contiguous rows take one entry for each window, whatever their length.

The planner takes one row a cycle. Its entry generator gives in each cycle
one of the following: a fill-only entry, a read entry, both read entries of
a row that does not continue the previous one and lies in exactly two
windows, or a new hi for the previous row's last entry together with the
next window of a row that continues it. A row that needs more holds the rows
behind it for a cycle for each further step. Contiguous 64-byte rows
therefore take one cycle each, wherever the first row starts in its window.
Entries go to the tracker one a cycle.

A read is issued for an entry unless the previous entry of the same
descriptor read the same window, in which case the entry shares that beat.
The record of the last window read is cleared at the start of every
descriptor.

The planner holds the constants of two descriptors, in two slots used in
turn. A slot is set up again once the last row of the descriptor that used
it has left the planner's pipeline. Setup takes 10 cycles, and the first row
of the new descriptor may enter the pipeline in the last of them.
Descriptors of 16 rows or more therefore follow each other with no gap in
the rows. A shorter descriptor can leave a gap, because the row pipeline's
stages advance together and a first row that waits for its slot leaves
empty stages ahead of it. The gap costs output only where the generator is
busy in every cycle. 128-byte rows that each cross a window boundary take
it one cycle each, so their 1 KB descriptors of 8 rows hold line rate
(specification, section 3.1).

Fill is carried as follows. A read entry carries up to 128 bytes of its
row's leading fill (on the row's first entry) and up to 128 bytes of
trailing fill (on its last). Fill beyond that, and the fill of rows
without reads, goes into fill-only entries of at most 128 bytes each.

Each entry reserves staging space for its output before it is pushed: its
fill, hi - lo data bytes, and 63 bytes more on a descriptor's last entry for
the padding of its last line. The back end returns what an entry did not
use when it merges it, and 64 bytes for each line read out. Staging space is
32,768 bytes, so the response channel is never held up for space.

The read address of an entry waits in a queue of two places until the read
count has room. A read is counted from the clock edge that presents its
address on the AXI port to the acceptance of its beat, and no address is
presented while 256 reads are counted. A beat accepted in a cycle frees its
place for the address presented at the end of the same cycle, so the
register behind ``axi_arvalid`` depends on ``axi_rvalid`` in that cycle.
The tracker's entries do not bound the reads, because the back end takes
them out before their beats arrive.

2. Tracker entry
================

An entry is 64 bits, laid out as in the table below.

=======  =====  ============  ================================================================
Bits     Width  Field         Meaning
=======  =====  ============  ================================================================
0        1      has_read      the entry takes data from a response beat
1        1      pop_beat      the entry is the last to use its beat
8:2      7      lo            offset of the first element in the window
16:9     8      hi            one past the last data byte in the window (lo < hi <= 128)
24:17    8      lead          fill bytes ahead of the data, 0 to 128
32:25    8      trail         fill bytes after the data, 0 to 128
33       1      desc_first    first entry of a descriptor
34       1      desc_last     last entry of a descriptor
63:35    29     reserved      0
=======  =====  ============  ================================================================

A fill-only entry has has_read and pop_beat at 0, lo = hi = 0, and its fill
in lead. Every entry that reads a window shares the beat fetched for it by
the previous entry or takes the next beat in order, so responses and
entries pair up in order.

3. Descriptor context
=====================

The front end pushes one context record for each descriptor, before the
descriptor's first entry, into a queue of 20 records. The back end copies
the head record into a register of its own as soon as the previous
descriptor's last entry has been taken, and pops it in the next cycle, so
that a descriptor's first entry never waits for its record. Every entry
carries at least one byte.

=========  =====  ==========  ===============================================================
Bits       Width  Field       Meaning
=========  =====  ==========  ===============================================================
127:0      128    pattern     bit i is 1 when (i mod S) < s, for i from 0 to 127
159:128    32     fill        fill value
161:160    2      size        element size code
167:162    6      limit       payload limit in 64-byte units less 1
183:168    16     tag         descriptor tag
=========  =====  ==========  ===============================================================

The needed bytes of a beat are the pattern shifted up by lo, cut to the
range lo to hi.

4. Merge, staging and read-out
==============================

The staging stream of a port is its descriptors' output bytes in order, each
descriptor padded with zeros to a whole line. A packet boundary falls on a
line boundary, because packets are whole 64-byte units. Line k of the
stream goes to bank k mod 2, at word (k div 2) mod 256 of that bank's four
SRAMs, each holding 128 bits of the line. Compaction packs each sector's
needed bytes to its low end, rotation moves them to their stream offset mod
64, and the merge places the sectors and fill pieces of a cycle by stream
position into a two-line assembly register and writes complete lines. A
packet is offered to read-out when its last line is written. Read-out reads
one line a cycle from alternating banks, and a read has priority over a
write to the same bank.

At two sectors a cycle, a descriptor whose last step holds one sector would
leave the second slot empty. The step then also takes the first sector of
the next descriptor, on the following conditions:

* the step holds no fill, the entry has no fill left after it, and the
  step starts by offset 32 of its line, so the descriptor ends by offset 64
* the next entry reads a window, has no leading fill and has needed bytes
  in at least two sectors
* the next entry's beat, the one after the head of the response buffer, has
  arrived

The joined sector is placed at offset 0 of the line after the descriptor's
padded last line, which is the only line that the step writes. The rest of
the next entry follows in steps of its own. The entry intake registers each
entry's first sector with its needed-byte mask and count, and the sums of
the groups that the remaining sectors form, so the dispatch only selects
registered values. At a descriptor of 16 lines whose first window holds
three sectors and last window one, the join saves the 17th merge step.
