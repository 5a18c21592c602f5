Staghorn-TXG specification
==========================

Staghorn-TXG is the transmit checksum-and-segment gather engine of one 400GbE port.
It takes large TCP sends as descriptors, receives their header and payload lines out of
order from the fabric, stores and sums every line once, and sends each job as MSS-sized TCP
segments with patched headers on a 512-bit AXI4-Stream to the MAC. We build it in ASAP7 at
1.125 GHz (889 ps) as a top level holding four slice partitions, one combine partition and
its own logic, with 36 SRAM macros in all.

What is seen at the ports and registers is specified in the Staghorn-TXG interface
document. This document describes how the engine produces it.


Data flow
---------

A job moves through the engine in these steps:

#. Intake accepts the descriptor into one of eight job slots, checks its ranges and its
   first sequence number, and computes the reciprocal of its MSS. The job's fields go to the
   combine in descriptor order, and the slot's next header template is reserved for it.
#. The credit walker steps through the sequence numbers of accepted jobs in order and
   sends one credit for each line it can take into the ring.
#. A returned line is checked against the map of awaited lines and looked up in the job
   table. A header line goes to the header staging buffer and on to the combine's template
   store. A payload line goes to the segment planner.
#. The planner finds the segment of the line's first byte, the cut where the next segment
   starts and the end of the payload in the line. The line and these fields go out on the
   broadcast to the slice that owns the line (``seq[1:0]``).
#. The slice writes the line into its macros at row ``seq[8:2]`` and, in the same
   pipeline, sums the bytes on each side of the cut. The two piece sums go to the combine.
#. The combine folds each piece into the sum-table entry of its segment. When a segment's
   byte count reaches its length and its job's header is in the cache, the segment is
   taken in order. Its checksums are finished, the header is patched, and the merge reads
   the segment's payload lines back from the slices and sends header and payload beats to
   the top's output stage.
#. Three events close the loop: a line's last read frees its ring line for a new credit,
   a segment's checksum frees its sum-table entry and moves the credit window, and a job's
   last segment frees its template.

Header lines and payload lines share the ring, the credits and the awaited map. Only
payload lines pass through the planner and the slices. A descriptor that fails its checks
becomes a discard job. Its lines are credited and dropped on arrival, and it uses no
template and sends nothing.


Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macros
     - Contents
   * - ``txg_top`` own logic
     - (top)
     -
     - intake and job table, credit walker and awaited map, planner, broadcast root and
       branch registers, header staging, APB register file, clock controller, output stage
   * - ``txg_slice``
     - ``u_slice0`` to ``u_slice3``
     - 8 × fakeregfile_128x64
     - 128 lines of the ring (``seq[1:0]`` equal to the instance number), piece sums,
       read rotator
   * - ``txg_combine``
     - ``u_combine``
     - 4 × fakeregfile_64x64
     - sum table, completion tracker, header store and cache, header patch, merge

Each partition port is registered on the partition's own side, and a path between levels
runs from a flop across one channel to a flop. Each partition registers the core reset once
more before use. The synthesised sizes are given under Floorplan (Sizes).

Slice ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated partition clock, core reset
   * - ``bc_valid``, ``bc_row``, ``bc_data``
     - in
     - 1, 7, 512
     - a payload line for this slice and its row (``seq[8:2]``)
   * - ``bc_cut``, ``bc_end``
     - in
     - 6, 7
     - first byte of the tail piece (0 for no cut), end of payload in the line (1 to 64)
   * - ``bc_head_swap``, ``bc_tail_swap``
     - in
     - 1, 1
     - byte-swap the head or tail sum
   * - ``bc_head_entry``, ``bc_tail_entry``
     - in
     - 6, 6
     - sum-table entries of the two pieces
   * - ``pc_valid``
     - out
     - 1
     - the line's pieces are valid
   * - ``pc_head_entry``, ``pc_head_sum``, ``pc_head_count``
     - out
     - 6, 16, 7
     - head piece entry, sum and byte count (1 to 64)
   * - ``pc_tail_valid``, ``pc_tail_entry``, ``pc_tail_sum``, ``pc_tail_count``
     - out
     - 1, 6, 16, 7
     - tail piece, present only when the line has a cut
   * - ``rq_valid``, ``rq_row``, ``rq_rot``
     - in
     - 1, 7, 6
     - read request with rotation r
   * - ``rr_valid``, ``rr_data``
     - out
     - 1, 512
     - read response, byte j of ``rr_data`` is line byte (j − r) mod 64
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Slice timing, counted in edges of the slice clock:

* ``bc_*`` is captured at edge E. At E+1 the macros are written, and the masked byte
  pairs pass three carry-save levels into registers. Five more levels at E+2 leave two
  rows, and at E+3 the end-around add and the swap load ``pc_*``. The pieces therefore
  leave only after the line's write has completed.
* ``rq_*`` is captured at edge R and the macros are read at R+1. Read data is captured in
  flops at R+2 with no logic before it. The line is rotated by whole 64-bit words
  (``rq_rot[5:3]``) at R+3 and by bytes (``rq_rot[2:0]``) at R+4, where ``rr_*`` changes.
* A write and a read of one row do not meet. A row is read only after its pieces have been
  folded, and written again only after it was freed and credited again. The macro models
  assert this.

The slice registers ``rst_n`` once more, so its valids clear at the second edge after
``rst_n`` falls. Only the valids are reset, and they alone qualify the data registers,
which have no enable. The macro output holds the last read while ``ren`` is low. The slice
relies on 1 ≤ ``bc_end`` ≤ 64 and, when ``bc_cut`` is not 0, on 0 < ``bc_cut`` <
``bc_end``. With ``pc_tail_valid`` low, ``pc_tail_entry`` is passed through, the tail
count equals the line end and the tail sum is 0, and the combine ignores them.

Combine ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pc0_*`` to ``pc3_*``
     - in
     - as ``pc_*``
     - pieces from slice i
   * - ``rq0_*`` to ``rq3_*``
     - out
     - 1, 7, 6
     - read requests to slice i
   * - ``rr0_*`` to ``rr3_*``
     - in
     - 1, 512
     - read responses from slice i
   * - ``jf_valid``, ``jf_tmpl``
     - in
     - 1, 4
     - job fields of an accepted job that is not a discard job, template id {slot, which}
   * - ``jf_first_seq``
     - in
     - 16
     - sequence number of payload line 0 (``first_seq`` + header lines)
   * - ``jf_hdr_len``, ``jf_pay_len``, ``jf_mss``, ``jf_ipv6``
     - in
     - 8, 18, 14, 1
     - descriptor fields
   * - ``jf_l3_off``, ``jf_l4_off``
     - in
     - 7, 7
     - descriptor fields
   * - ``jf_tcp_seq``, ``jf_ip_id``, ``jf_flag_mask``
     - in
     - 32, 16, 8
     - descriptor fields
   * - ``jf_seg_count``, ``jf_last_len``
     - in
     - 13, 14
     - number of segments (1 to 4,096), length of the last segment, not used by the
       combine
   * - ``tw_valid``, ``tw_tmpl``, ``tw_row``, ``tw_data``
     - in
     - 1, 4, 2, 256
     - template row write, row r holds template bytes 32r to 32r+31
   * - ``ob_valid``, ``ob_data``, ``ob_keep``, ``ob_last``
     - out
     - 1, 512, 64, 1
     - output beat to the top's output stage
   * - ``ob_credit``
     - in
     - 1
     - one pulse per beat that has left the top's output stage
   * - ``seg_retire``
     - out
     - 1
     - one pulse per segment whose checksum was taken
   * - ``lf_valid``, ``lf_index``
     - out
     - 1, 9
     - ring line free, after the line's last read has returned
   * - ``tf_valid``, ``tf_tmpl``
     - out
     - 1, 4
     - template free, at the take of the job's last segment
   * - ``busy``
     - out
     - 1
     - registered, a job is open, something is in flight, or an output credit is
       outstanding
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 8, 8
     - clock, core reset, scan

The job fields for a template always arrive before any row write for it. The combine
derives the segment count and the last length from ``jf_pay_len`` and ``jf_mss``, so
``jf_seg_count``, ``jf_last_len`` and ``jf_first_seq[15:9]`` are left unused. A read
request driven from a combine flop at edge T is answered in the combine's ``rr`` input
flop at edge T+6 (one cycle of channel each way and four in the slice). Each
``rr{i}_valid`` drives the enable of the clock gate on its response register directly, so
the budget of that port must include the gate's enable setup.

The combine registers ``rst_n`` once more, so whatever reaches its ports in the first
cycle after ``rst_n`` rises is dropped. The top sends nothing in that cycle (no job
fields, template rows, pieces or read responses).

Broadcast
~~~~~~~~~

The broadcast root register in the west band part feeds a west branch register (to
``u_slice0`` and ``u_slice2``) in the west part and an east branch register (to
``u_slice1`` and ``u_slice3``) in the east part. Every slice sees every line exactly two
cycles after the root. Consecutive lines then reach their slices in consecutive cycles,
and the combine receives the pieces of at most one line a cycle, which it asserts.
Each slice has its own ``bc_valid``, and at most one is high in a cycle.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Organisation
   * - ``txg_slice``
     - fakeregfile_128x64, 8.36 × 33.6 um
     - 8
     - row = ``seq[8:2]``, macro m holds line bytes 8m to 8m+7
   * - ``txg_combine``
     - fakeregfile_64x64, 8.36 × 28.0 um
     - 4
     - row = {template id, ``tw_row``}, 64 rows of 256 bits, macro m holds row bytes 8m to
       8m+7

The macros sit behind the wrappers ``txg_ram_128x64`` and ``txg_ram_64x64``. Whole words
are always written, so the wrappers tie ``wmask_in`` high. Both clock pins of every macro
take the partition clock, and read data appears one cycle after the read address. Our own
simulation models use the macros' pin names and assert when a read and a write of one row
fall in one cycle.

The macros have a typical view only. Sign-off derates them by 10%, and every figure that
rests on them is an estimate. Clock to read data is 218 ps (240 ps derated), which leaves
889 − 240 − 27 = 622 ps less setup, so read data is captured in flops before any logic. The
50 ps hold requirement at the macro inputs is met by clocking the macros up to 50 ps
earlier than the flops that drive them. Where that lead falls short at the fast corner, one
delay cell is placed per macro input, not a chain of hold buffers.


Intake and job table
--------------------

* The job table has eight slots, and jobs take them in turn. ``desc_ready`` is a
  register, high only when the descriptor register is empty, ``CTRL.INTAKE_EN`` is 1, the
  next slot is free and that slot's next template is free. It cannot see the descriptor,
  so the template condition holds back a discard job as well.
* Intake checks the ranges and compares ``first_seq`` with next_seq. next_seq is 0 after
  reset and advances by the job's header and payload lines for each accepted job, discard
  jobs included, with the line counts taken from the raw fields. A job with no lines (a
  discard job with both lengths 0) takes no slot.
* A bit-serial divider runs 13 steps and gives R = floor(2^18 / mss) and, in the same
  steps, the quotient and remainder of (pay_len − 1) / mss. Quotient + 1 is the segment
  count and remainder + 1 the length of the last segment. A descriptor with a range fault
  skips the divider. The spacing this gives at ``desc_`` is stated in the interface
  document (Descriptors, Acceptance).
* A job that is not a discard job takes template {slot, which}, gets its base_g and sends
  its fields on ``jf_*``. base_g then advances by the job's segment count.
* The job lookup finds a line's slot by eight parallel compares of ``rd_seq`` with each
  open job's header and payload ranges, modulo 2^16, and tells a header line from a
  payload line.
* A slot is released when every line of its job has arrived and left the planner, or has
  been dropped for a discard job. The job may still drain in the combine after that, and
  its template stays reserved until ``tf_valid``.


Segment planner
---------------

The planner works on payload line L of a job, whose first byte is payload byte o = 64L
(L is 0 to 4,095 because the payload holds at most 262,143 bytes).

Reciprocal and segment
~~~~~~~~~~~~~~~~~~~~~~

Intake gives R = floor(2^18 / mss), a 13-bit value (2^12 at MSS 64). The planner then
forms, with room taken modulo 2^16::

    s_est = floor(L × R / 2^12)
    room  = (s_est + 1) × mss − o
    if room <= 0:  s = s_est + 1,  room = room + mss
    else:          s = s_est

R is less than 1 below 2^18 / mss and L is below 2^12, so L × R / 2^12 is less than one
segment below o / mss. The estimate is therefore s or s − 1, and one correction fixes it.
After it, room = (s + 1) × mss − o, from 1 to mss, is the number of bytes from line byte 0
to the end of segment s.

Both multiplies are carry-save trees, each split over two stages, so that no stage holds a
whole multiplier. The planner has four stages, and the last one is the broadcast root:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - slot fields selected by the lookup's one-hot slot, L × R reduced to two rows,
       mss − o, base_g − oldest_g
   * - 2
     - the two rows added, s_est
   * - 3
     - room as two rows (s_est × mss plus mss − o), entry candidates for s_est, s_est + 1
       and s_est + 2
   * - 4 (broadcast root)
     - room added, correction, cut, swap bits, entries picked

End, cut and pieces
~~~~~~~~~~~~~~~~~~~

* End: e = min(64, pay_len − o), 1 to 64. Bytes from e on are masked, which removes the
  stray bytes of a job's last line.
* Cut: c = room. If c < e, the line holds the first byte of segment s+1 at byte c, else
  there is no cut and c is sent as 0. Stage 4 compares both room candidates with e in
  parallel and the correction picks one. MSS of at least 64 allows at most one cut per
  line.
* Head piece: bytes [0, c) with a cut, else [0, e). It belongs to segment s.
* Tail piece (only with a cut): bytes [c, e). It belongs to segment s+1. With a short last
  segment, the tail piece ends at e and so also holds that segment's end.

Swap rule
~~~~~~~~~

The slice sums each line as big-endian pairs aligned to line byte 0 (byte 2i high, byte
2i+1 low). A piece must be summed as pairs aligned to its own segment's first byte, and a
16-bit ones-complement sum of byte-swapped words is the byte-swapped sum. The rule is
therefore per piece:

* head swap when 64L − s × mss is odd, that is, when s and mss are both odd (s[0] &
  mss[0]), because 64L is even;
* tail swap when c is odd.

Because the payload starts at an even offset in the TCP segment (``hdr_len`` and
``l4_off`` are even), a piece summed this way adds directly into the segment's TCP
checksum.

Global segment and entry index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each job that is not a discard job gets base_g, the running count of segments of all
earlier such jobs since reset, modulo 2^16. The line's head segment is g = base_g + s
(mod 2^16).

The top keeps its own copy of the sum table's oldest open segment, oldest_g, and of that
segment's entry, head_idx. Both reset to 0 and advance by one (head_idx modulo
``SUM_ENTRIES``) on each ``seg_retire`` pulse. The entries are::

    idx(g)     = (head_idx + ((g − oldest_g) mod 2^16)) mod SUM_ENTRIES
    head_entry = idx(g)
    tail_entry = idx(g + 1)

Any consistent (oldest_g, head_idx) pair gives the same idx(g), and the top's copy may
lag the combine by the pulse's pipeline. Stage 1 takes oldest_g and head_idx in the same
cycle, so a ``seg_retire`` in flight cannot split the pair. Because credits keep
g − oldest_g below ``SUM_ENTRIES``, the sum in idx needs one conditional subtract. ``SUM_ENTRIES`` is 32 by
default and may be any integer from 16 to 64, and an entry index has 6 bits.

Sequence numbers, credit positions and global segments are all 16-bit values compared
modulo 2^16, as differences.


Slice sums and rotation
-----------------------

The slice masks the bytes outside each piece to zero, reduces the line's 32 pairs on each
side of the cut in carry-save form, adds the two remaining rows end-around, swaps a sum
whose swap bit is set, and sends the head and tail pieces with their entries and byte
counts (c or e for the head, e − c for the tail). Sums are end-around-carry sums as
defined in the interface document (Frames, Checksums). They are exact, so a piece sum is
0x0000 only when every byte of the piece is zero.

The broadcast registers at the slice's port run free, so the sum logic of each slice
switches on every line, also on the lines for the other three slices. That is about four
times the activity the sums need. An enable on these registers would cost about 512 cells
per slice, and we have not added one.

On a read the slice rotates the line by r bytes, so that line byte (j − r) mod 64 lands in
byte lane j. The combine chooses r so that the line's bytes land in their frame lanes.


Sum table and completion
------------------------

The sum table in the combine is a circular window of ``SUM_ENTRIES`` entries in flops. An
entry holds a 17-bit sum, whose bit 16 is an end-around carry not yet added back, and a
14-bit byte count. The entry of global segment g is head_idx + (g − oldest_g), as in the
planner.

* A fold takes two stages. In the cycle after a piece is captured at the combine's port,
  its entry is read and registered. In the next cycle the piece is added, with the pending
  carry as the carry-in, and written back. A read of an entry that is being written takes
  the adder's output instead, so the pieces of consecutive lines fold back to back on one
  entry.
* A line gives at most two pieces, always to two different entries.
* A segment is complete when its count equals its length, ``jf_mss`` or, for the job's
  last segment, the length that the combine derives from ``jf_pay_len`` and ``jf_mss``. The
  check looks at the two oldest segments, at the table and at the adder's inputs, and is
  registered, so completion is seen two cycles after the last piece is captured. Because
  the second-oldest segment is checked as well, a segment can be taken in the cycle after
  the one before it.
* The sender takes segments strictly in order. The oldest open segment is taken when it is
  complete, its job is ready (Header store and patch) and the output has room. The take
  clears the entry, advances the head and sends ``seg_retire``.

The event that frees an entry (the checksum taken) is the same event that the credit
window counts through ``seg_retire``. No piece can arrive for a segment beyond the window,
so an entry is never shared by two open segments.


Header store and patch
----------------------

The header store holds two 128-byte templates per job slot, 16 templates in 64 rows of 256
bits across the four macros. Template id t = {slot, which}, and each slot alternates which
between 0 and 1 for its jobs that are not discard jobs. The second template lets a slot's
next job load while the current one drains.

* The top's header staging buffer holds four header lines. A header line leaves the
  pipeline after the lookup, and the buffer writes it as two rows (``tw_row`` = {header
  line, half}), one row a cycle. It frees the line's ring slot when the second row is
  registered. The credit walker keeps at most four header lines credited and not yet
  written, so the buffer never overflows.
* The combine keeps a two-job header cache in flops, and jobs take its two slots in turn.
  Each row of a job's template below ``hdr_len`` is copied from the macros into the cache
  as soon as it has been written, in any order. The header sums are taken per job from
  the rows as they are copied, not per template as they are written. A job is ready once
  its last row has been copied.
* A cache slot is reused only after the job two earlier has patched its last header beat,
  so a job that follows two very short jobs can wait for its copy.
* Each template keeps its own copy of the job's patch fields. A job that still drains is
  therefore patched with its own fields when the next job of the slot has already loaded.
* Intake reserves a template (``tmpl_busy``) when it accepts the job, and only when the
  slot's next template is free. The combine frees it with ``tf_valid`` when the job's last
  segment is taken. The header beats come from the cache, so the template can be written
  again while that job's beats are still leaving.

Static sums
~~~~~~~~~~~

The static sums are the job's header sums, kept in its cache slot as two carry-save
vectors each, and they count the patched fields as zero:

* IPv4 header: the words of [l3_off, l4_off) with the total length (l3+2), ID (l3+4) and
  header checksum (l3+10) taken as zero.
* TCP: the pseudo-header addresses (IPv4 l3+12 to l3+19, IPv6 l3+8 to l3+39), and the
  words of [l4_off, hdr_len) with the sequence number (l4+4, l4+6), the flags byte (l4+13)
  and the checksum (l4+16) taken as zero. The template's flags byte is kept beside the
  sums for the patch.

Per-segment patch
~~~~~~~~~~~~~~~~~

For segment k of a job the patch adds the segment's own words to the static sums and
inverts:

* IPv4 header checksum: ~(static IP sum + total length + ID).
* TCP checksum: ~(static TCP sum + TCP length + 0x0006 + sequence high word + sequence low
  word + {0x00, patched flags} + the segment's payload sum from its entry).

The patched field values are defined in the interface document (Frames, Header patches).


Merge and output buffer
-----------------------

The merge sends the patched header beats, then the segment's payload. Payload byte p of
segment k is line byte (k × mss + p) mod 64 of payload line floor((k × mss + p) / 64), and
it sits at frame byte hdr_len + p. Every line of segment k is therefore read with the same
rotation r = (hdr_len − k × mss) mod 64, and each beat is merged from two consecutive
rotated lines by a byte mask. A line on a segment boundary is read once for each of its
segments. Header beats come from the header cache. The sender issues one beat step a
cycle with the slice reads that the beat needs, and each step is carried for six cycles to
meet its read data while the checksums are finished. The slice read round trip therefore
sits in the path from a take to its first beat (Latency).

Output room
~~~~~~~~~~~

The top's output stage holds ``OB_CREDITS`` (8) beats, in seven buffer entries and the
transmit register. A beat that leaves the combine at edge T is in the transmit register at
T+1 when the buffer is empty. When the MAC takes a beat at edge X, ``ob_credit`` is set at
X and the combine captures it at X+1.

The combine counts 12 beats of output room, the 8 credits and a 4-beat buffer of its own,
and each beat step spends one. A step decided in cycle c leaves the combine as a beat at
c+8, and its credit frees the room at c+12 at the earliest. Twelve beats therefore keep the
stream at full rate as long as the credit for a beat sent at edge t reaches the combine's
``ob_credit`` register by edge t+3, which the top's output stage does. A step, with its
slice reads, is issued only when room is left, so ``tx_tready`` held low for any number of
cycles loses no beat and repeats none.

Free events
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pulse
     - When
     - Frees
   * - ``seg_retire``
     - when the segment is taken, with its first beat step
     - its sum-table entry, and moves the top's oldest_g, head_idx and credit window
   * - ``tf_valid``, ``tf_tmpl``
     - at the take of the job's last segment
     - the job's template
   * - ``lf_valid``, ``lf_index``
     - in the cycle after the line's last read has returned, at most one a cycle
     - the ring line, whose bytes are then held in the combine's pipeline

A line on a segment boundary is freed after the second segment has read it. Only a
segment's first step can free two lines, and only when the segment begins inside its first
line. That line is then shared with the segment before, which ends inside it and so frees
nothing in its last step, and a one-beat segment frees one line and sends one. So the queue of pending
frees is empty whenever a step frees two lines, and it never holds more than one. The merge
was built with a two-entry queue and the sender with a hold-back on it; the second entry and
the hold-back never act (design review, N8). The top takes each pulse and the combine's
``busy`` into registers on the ungated branch, so no pulse is lost at a closed gate.


Credits and the ring
--------------------

The ring holds 512 lines. The ring index is ``seq[8:0]``, the slice is ``seq[1:0]`` and
the slice row is ``seq[8:2]``. The top keeps two 512-bit maps:

* busy, set when a line is credited and cleared when its ring line is freed. Frees come
  from the combine (payload lines, ``lf_valid``), from the header staging (a header line
  written) and from the planner (a line of a discard job, dropped on arrival).
* awaited, set on credit and cleared on arrival. A line whose awaited bit is clear is
  dropped, counted in ``DROP_COUNT`` and flagged in ``ERROR.LINE_DROP``. All lines are
  dropped while the core is in reset.

The credit walker holds the next credit position C (0 after reset) and walks the lines of
accepted jobs in sequence order. It sends at most one credit a cycle. Line C is credited
when ``busy[C[8:0]]`` is clear and:

* for a header line, fewer than four header lines are credited and not yet written to the
  template store, which keeps the four-line staging buffer from overflowing;
* for a payload line, ((g_last − oldest_g) mod 2^16) < ``SUM_ENTRIES``, where g_last is the
  global segment of the line's last byte, tracked incrementally by the walker without a
  multiply;
* for a line of a discard job, nothing more.

The walker does not skip lines, and a line that waits holds back all later credits. This
cannot deadlock. The line at C − 512 shares C's ring line and is freed once its own
segments are sent. Those segments need no line from C on, because a segment spans at most
146 lines and all lines before C are credited. The oldest open segment always lies inside
the window, and a header line needs only its template, which intake has already reserved.


Latency
-------

The limit is 24 cycles from the last line of a segment at ``rd_`` to the segment's first
header beat at ``tx_``, without contention. With a payload line last, the path as built
runs through these registers, where A is the edge at which the line is sampled at ``rd_``:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - Built
     - Plan
   * - ``rd_`` input register
     - A
     - 1
     - 1
   * - job lookup (range compares, then accept)
     - A+1, A+2
     - 2
     - 1
   * - planner stages 1 to 3
     - A+3 to A+5
     - 3
     - 3
   * - broadcast root (planner stage 4) and branch
     - A+6, A+7
     - 2
     - 2
   * - slice port register, write and sums
     - A+8 to A+11
     - 4
     - 3
   * - combine piece port register
     - A+12
     - 1
     - 1
   * - combine, fold to ``ob_valid``
     - A+13 to A+22
     - 10
     - 8
   * - top transmit register
     - A+23
     - 1
     - 1
   * - **total**
     -
     - **24**
     - **20**

The plan's count left out the slice's port register. The lookup takes two stages, because
its range compares and the accept did not fit one cycle once placed across the west band
part. In the combine the fold takes two stages, and the six-cycle slice read of the
segment's first payload line lies in the path instead of beside the patch. The MAC takes
the beat at A+24, so this path has no cycle to spare.

With the header line last, the line leaves the pipeline after the lookup. It enters the
staging buffer at A+3, and its two rows are on ``tw_`` at A+4 and A+5, so the combine
captures the last row at A+6 and the MAC takes the beat at A+21. When both lines of a
two-line header arrive last in consecutive cycles, the later line's rows wait one cycle
behind the earlier line's in the staging buffer. The testbench measures both paths:

.. list-table::
   :header-rows: 1

   * - Last line to arrive
     - In the combine
     - Measured
     - Limit
   * - payload line
     - piece capture to ``ob_valid``, 10 cycles
     - 24 cycles
     - 24 cycles
   * - header line
     - last template row to ``ob_valid``, 13 cycles
     - 21 cycles, 22 with two header lines last (counted from the registers; the
       testbench's figure is the worst over both kinds)
     - 24 cycles


Throughput
----------

The engine must move one 64-byte line a cycle in and out, 512 bits × 1.125 GHz = 576 Gb/s.
The MAC drains 400 Gb/s, so ``tx_tready`` is low for about 30% of cycles at line rate, and
the output path must hold beats across those cycles (see Merge and output buffer).

The output carries more beats per segment than the input carries lines, because each
segment repeats the header. At MSS 1,448 with a 54-byte header a frame is 1,502 bytes or 24
beats, while the segment's payload is 1,448 / 64 = 22.6 lines. At one beat a cycle out, the
input needs only 22.6 / 24 = 0.94 lines a cycle, so the output side sets the rate and the
merge must keep one beat a cycle across segment and job boundaries.

Full rate also needs enough lines in flight to cover the fabric's return latency. A line is
busy from its credit until its last read, so at 0.94 lines a cycle the 512-line ring allows
512 / 0.94 = 543 cycles per line. The engine holds a line for about 20 cycles of pipeline
and, for a payload line, until its segment's last line has arrived and it is read, up to
one segment of waiting (mss / 64 cycles). The free and the next credit take a few cycles
more. The return latency that the ring covers therefore falls as the MSS grows, to about
489 − mss / 64 cycles at a fixed latency (466 at MSS 1,448, 345 at MSS 9,216), and the
interface gives 470 − mss / 64 as the bound (Interface, Rate and latency).

The sum-table window limits the lines in flight as well. The walker credits only lines
whose segment lies within ``SUM_ENTRIES`` open segments, about ``SUM_ENTRIES`` × mss / 64
lines. At 32 entries and MSS 1,024 this is 32 × 1,024 / 64 = 512 lines, exactly the ring.
Above that MSS the ring is the limit and full rate holds. Below it the window credits fewer
lines than the ring holds, and the latency it covers falls in proportion. Each halving of
the entries doubles the MSS floor (2,048 at 16 entries).

Intake also sets a limit. It takes at most one job per divider run (Interface,
Descriptors, Acceptance), so a run of jobs that each give fewer beats on ``tx_`` than that
spacing in cycles cannot hold one beat a cycle. The sustained workload uses jobs far
longer than this.

The walker sets two more. It spends one idle cycle between jobs, so a job of n lines takes
n + 1 cycles to credit, and a job must give at least one beat more than it has lines. It
also credits a header line only while fewer than four header lines are credited and not
yet written (Credits and the ring), and a header line stays in that count for its return
latency L and about 8 cycles more. With h header lines and B beats per job the stream is
then limited to 4 × B / (h × (L + 8)) beats a cycle. Jobs of two MSS-1,024 segments (34
beats, one header line) reach only 65% at L = 200.


Clocks, resets and clock gating
-------------------------------

Clocks
~~~~~~

``clk`` runs at 889 ps in ``func`` and 10 ns in ``shift``. ``pclk`` runs at 10 ns in both
modes and is asynchronous to ``clk``. The only crossings are the APB handshake and the two
reset synchronisers. The handshake is a four-phase level handshake with a two-flop
synchroniser (``txg_sync2``) on the request and on the acknowledge, and the address, data
and response are qualified by them. The synchronisers have no reset, so after an APB
reset the pclk side sees the real acknowledge level and starts a new request only when it
is low.

Resets
~~~~~~

``rst_n`` and ``presetn`` each enter a two-flop synchroniser in their own domain. Every
flop resets synchronously, because ASAP7 scan flops have no asynchronous reset. The core
reset then passes one root register and one register for each destination: the four
slices, the combine, the west band logic, the east band logic and the ungated branch.
Each of these registers is placed near its region, so synthesis must keep them apart. Each
partition registers its reset once more.

Counted from the first edge F at which ``rst_n`` is sampled low, the top's own registers,
including the port registers that drive ``desc_ready``, ``cr_valid`` and ``tx_tvalid`` and
the valid bits of the ``rd_`` and ``desc_`` input registers, are reset at F+4, and the
partitions at F+5. Release follows the same steps from the first edge H at which ``rst_n``
is sampled high. The top runs from H+4 and the partitions from H+5.

* No port accepts a transfer while the logic behind it is in reset. The port registers
  enter reset at the same edge as the top logic behind them and leave it with that logic.
* A core reset clears every job, template, sum, credit and map, and sets next_seq, C,
  base_g, oldest_g and head_idx to 0. The registers and counters are reset by the core reset
  only.
* The clk side of the APB handshake is on the ungated branch and is reset with the top.
  While it is in reset it answers every request at once with ``apb_slverr`` and read data
  0, and touches no register. The response is loaded only at the edge at which the
  acknowledge rises, so an access whose acknowledge is already high when the reset
  arrives completes with its normal result.
* An APB reset resets only the pclk side. Traffic and configuration are untouched.
  ``apb_ready`` is the ready register ANDed with the ``presetn`` pin, so no transfer
  completes in the two cycles before the synchroniser asserts the reset. That
  combinational path from ``presetn`` to ``apb_ready`` is cut by a false path, because the
  master is itself in reset while ``presetn`` is low.

Root clock gates
~~~~~~~~~~~~~~~~

Each tap of the clock tree is a root-level clock gate (``txg_clock_gate`` around an ICG
cell, test enable from ``scan_en``), driven by the clock controller. Every gate is open
while the reset is in the pipeline and while ``CTRL.CLOCK_FORCE`` is 1. Besides that, a
gate is open while any of its terms holds:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
   * - W
     - west band part: intake, job table, planner, credit walker and maps, broadcast root
       and west branch, header staging, core registers
     - a descriptor is held or in intake, a job is open (top table or combine ``busy``),
       a ring line is busy, a line is in the top's pipeline, a line is dropped, the
       staging holds, writes or frees a line, ``jf_valid`` or a credit update is set, the
       top's registers of the combine's line-free, template-free or retire pulses are
       set, or an APB access is pending
   * - E
     - east band part: east branch register, output buffer, transmit register,
       ``ob_credit``
     - the broadcast root holds a line for ``u_slice1`` or ``u_slice3``, the east branch
       register is valid, the output buffer holds a beat, the top's register of the
       combine's ``busy`` is set, or ``tx_tvalid``, ``ob_valid`` or ``ob_credit`` is set
   * - S0 to S3
     - one slice each
     - a job is open, a ring line is busy, a line is in the top's pipeline, or the
       slice's own ``pc_valid`` or ``rr_valid`` is set
   * - C
     - combine
     - the terms of a slice gate, or ``jf_valid``, ``tw_valid``, ``ob_credit``, or the
       combine's own ``ob_valid``, ``lf_valid``, ``tf_valid`` or ``seg_retire``
   * - (none)
     - ungated branch
     - always

The gates sit near the root of the tree, while the top's status registers are clocked a
partition's latency later, so the terms do not drive the enables directly. Each gate has a
hold register in the clock controller, on the ungated branch, and its enable is that
register or'ed with the partition outputs among its terms. There are seven holds, one for
each slice gate so that each can stand beside its gate, and one each for the combine, west
and east gates. A hold loads, a cycle ahead, the next values of its gate's terms from the
top's registers:

* A register on the ungated branch loads its D input at every edge, so its next value is
  that D input.
* A register behind a root gate may keep its value instead, so its next value is its D
  input or its output.
* Where the exact D input would bring a long path into the hold, a superset stands in. The
  lookup's ``matched_valid`` stands in for its accept, the walker's active flag for its
  grant, and the output stage's next values leave ``tx_tready`` out.

A hold is therefore set in every cycle in which one of its gate's terms is set, and a line
captured at the ``rd_`` input register at edge t is still seen by the west logic at edge
t+1. A gate closes one cycle later than before when the next value of its last term to
fall includes that register's own output, and in the same cycle otherwise.

The synchronisers' first stages feed nothing but their second stages, so the holds see a
reset and an APB request one cycle late. For a reset a gate passes the edges from F+3
rather than F+2 (edges as in Resets), still ahead of the resets at F+4 and F+5, and it
closes after edge H+4 as before. For an APB request the west gate opens when the access
strobe is set, and the core registers see that strobe at the first edge that the gate
passes.

The next values of the line and descriptor input registers carry ``rd_valid`` and
``desc_valid``, and those of the combine's status registers and the output stage carry
``lf_valid``, ``tf_valid``, ``seg_retire``, ``busy`` and ``ob_valid``. These paths into the
holds stay timed, as do those into the registers themselves.

The partition outputs among the gates' terms (``pc_valid``, ``rr_valid``, ``ob_valid``,
``lf_valid``, ``tf_valid``, ``seg_retire``) leave their partitions too late in the cycle to
reach a gate clocked near the root, so the top's constraints cut their setup paths to the
gates' enables. The cut rests on one rule, which the clock controller asserts on every
bench run: whenever such an output is set in a cycle or in the cycle before, the same
gate's hold is set. The enable then settles at 1 through the hold's timed path, whatever
the late output does. The east gate needs the combine's ``busy`` for this. A second
assertion checks that in every cycle out of reset each gate's terms find its hold set. It
takes the reset and the APB request as the holds see them, one cycle late.

The ungated branch clocks the clock controller and its holds, the reset synchronisers and
reset pipeline, the clk side of the APB handshake, the ``rd_`` and ``desc_`` input registers,
the top's input registers of the combine's line-free, template-free, retire and ``busy``
signals, and the registers that drive ``desc_ready``, ``cr_valid`` and ``tx_tvalid``. A
closed gate therefore cannot lose a pulse, a reset, an input or an output valid.

The combine's ``busy`` includes outstanding output credits. Without that the combine's
clock could stop while the top's output stage still returns ``ob_credit`` pulses, and the
lost pulses would stall the stream.

The west gate stays open while any job is open, not only while credits exceed the lines
received. A job whose next line waits for a free ring line or for the window has no credit
outstanding, yet the walker must keep running.

Local clock gates
~~~~~~~~~~~~~~~~~

Storage that is written rarely sits behind its own ``txg_clock_gate``, enabled by its
write, in place of an enable multiplexer on every bit. The top has 20 such gates, which
replace about 10,000 multiplexer cells, and 27 ICGs with the root gates:

.. list-table::
   :header-rows: 1

   * - Storage
     - Gates
     - Enable
   * - output buffer entries
     - 7
     - the entry under the write pointer, unless the buffer is full
   * - transmit register
     - 1
     - no stall (``tx_tvalid`` high and ``tx_tready`` low), or the east band's reset
   * - header staging entries
     - 4
     - the entry under the write pointer, unless the buffer is full
   * - job slot fields
     - 8
     - the commit of a job into that slot

A buffer entry under the write pointer is loaded every cycle and only the pointer waits
for a valid beat or line, which keeps the valid off the gate's enable path. The combine
gates its wide registers the same way. A register with a synchronous reset behind a local
gate needs the reset among the gate's enable terms. The transmit register is the only
one, and its reset term lets ``tx_tlast`` and ``tx_tkeep`` clear at F+4 with ``tx_tvalid``
while a beat is stalled.

Scan
----

All flops are scan flops. Chains hold at most 400 flops, close inside each partition and
inside the top's own logic, and carry one clock domain each. ``scan_en`` drives the test
enable of each clock gate, and the gated clocks run during shift. Each level declares its
scan ports in the RTL, with ``scan_out`` tied low until insertion.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Capacity at 400 flops
     - Flops after synthesis
   * - ``txg_slice`` (each)
     - 8
     - 3,200
     - 2,621
   * - ``txg_combine``
     - 38
     - 15,200
     - 14,153
   * - ``txg_top`` own logic, clk and pclk
     - 40 and 1
     - 16,000 and 400
     - 15,338
   * - **top ports**
     - **111**
     -
     -

The counts are localparams in ``txg_pkg``, and the bit order at the top ports is given in
the interface document (Ports). They were set from the first synthesis: the combine needs
at least 36 chains and the top's clk logic at least 37, and two or three more in each leave
room for the flops that timing repair and later fixes add.


Floorplan
---------

The die is 289.44 um square. A band 129.6 um tall across the middle holds the combine at
the centre and the top's own logic in a west and an east part. The slices fill the four
quadrants with their pins facing the band. Plain channels between slices and between a
slice and the band are 8 um wide, within the 12 um limit. The table gives the outline that
the flow draws (``flow/pnr/settings.tcl``), with lower-left corners on the 48 nm grid that
keeps a mirrored partition's pins on their tracks.

.. list-table::
   :header-rows: 1

   * - Region
     - Orientation
     - x (um)
     - y (um)
     - Size (um)
   * - ``u_slice0`` (NW)
     - R0
     - 0.72 to 140.688
     - 217.488 to 286.608
     - 139.968 × 69.12
   * - ``u_slice1`` (NE)
     - MY
     - 148.68 to 288.648
     - 217.488 to 286.608
     - 139.968 × 69.12
   * - ``u_slice2`` (SW)
     - MX
     - 0.72 to 140.688
     - 2.76 to 71.88
     - 139.968 × 69.12
   * - ``u_slice3`` (SE)
     - R180
     - 148.68 to 288.648
     - 2.76 to 71.88
     - 139.968 × 69.12
   * - west band part
     -
     - 0 to 71.69
     - 79.92 to 209.52
     - 71.69 × 129.6
   * - ``u_combine``
     - R0
     - 72.768 to 216.624
     - 79.92 to 209.52
     - 143.856 × 129.6
   * - east band part
     -
     - 217.70 to 289.44
     - 79.92 to 209.52
     - 71.74 × 129.6

The outline follows from the specification's starting utilization and the placed areas.
Each slice core holds (2,355 + 2,247) / 0.50 = 9,204 um² of cells after scan replacement
and macros, the combine core (8,559 + 936) / 0.52 = 18,260 um², and each band part the
west part's 5,536 um² of cells at 57%, the density at which its global route passes. With
a square die of side S, a band of height B and slices of half the side less the channel
wide, S × B = combine + 2 × west part and S = 2 × (slice height + channel) + B. Solving
these with the partitions' margin of four rows and twenty sites gives B = 129.6 um,
slices of 139.968 × 69.12 um and S = 289.44 um (83,775 um²), each rounded to the row
height of 2.16 um. These are the outlines to fix as goals: at the placed areas, every
partition starts at its utilization (slice 50.7%, combine 52.4% at the floorplan
checkpoint) and the channels stay at 8 um.

The first cut (243 um die, 55 um band, slices 117.5 × 86 um) came from the plan's
estimates, which the first synthesis outgrew, as the next section shows.

Sizes
~~~~~

The first cut took 0.15 um² per standard cell. The first synthesis (the flow's synthesis at
SS, before scan replacement) gives these figures, with utilization counted as macro plus
cell area over the outline:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, plan
     - Cells, synthesis
     - Flops
     - Cell area, plan
     - Cell area, synthesis
     - Macro area
     - Worst stage, SS, before wires
   * - ``txg_slice`` (each)
     - 19,000
     - 16,959
     - 2,621
     - 2,850 um²
     - 2,141 um²
     - 8 × 8.36 × 33.6 = 2,247 um²
     - 565 ps
   * - ``txg_combine``
     - 21,000
     - 44,539
     - 14,125
     - 3,150 um²
     - 7,396 um²
     - 4 × 8.36 × 28.0 = 936 um²
     - 736 ps (sum-table read)
   * - ``txg_top`` own
     - 14,000
     - 42,236
     - 14,642
     - 2,100 um²
     - 6,880 um²
     -
     - 642 ps (credit walker span)
   * - **all levels**
     - **111,000**
     - **154,611**
     -
     -
     -
     -
     -

The slice is below its estimate. The combine and the top are wide register files more
than logic:

* combine: the read-response registers (2,048 flops), the header cache (2,048), the job
  fields kept per template (1,888), the beat buffer (4 × 519) and the sum table;
* top: the output buffer and transmit register (4,635 flops), eight 512-bit line
  registers from the ``rd_`` input register to the two branches, the header staging
  (2,389) and the ring maps (1,034).

The combine's worst stage runs from the piece port register through the entry select and
the 32-to-1 read to the bypass, and leaves the least margin of any level.

The slice needs (2,141 + 2,247) / 0.50 = 8,776 um², and the flow, which sizes the outline
from the netlist after scan replacement at the first cut's aspect, draws it at 114.48 ×
84.24 um.

The band no longer holds the rest:

* The combine needs (7,396 + 936) / 0.52 = 16,023 um² against its 144 × 55 = 7,920 um².
  At the band's 55 um height the flow draws it 349.92 um wide, wider than the die, and the
  top's floorplan stops at the pin stage.
* The top's own cells would overfill the two band parts of 49.5 × 55 = 2,723 um² each
  (126%) before any repeater or clock buffer. At the first cut's 39% fill, which leaves
  room for the channel repeaters and the clock buffers, the parts must grow to
  6,880 / 0.39 = 17,640 um², 3.2 times their area.

The band must then hold 16,023 + 17,640 = 33,663 um² instead of 243 × 55 = 13,365 um².
With the slices as the flow draws them, a square die of side S holds it when
S = 2 × 84.24 + 2 × 8 + 33,663 / S, which gives S = 298 um with a band 113 um tall, and a
die of about 88,600 um². The 61 um of width beside the slices (298 − 2 × 114.48 − 8) can
take part of the top's logic. A band that tall also offers about 1,320 usable M6 tracks
over the combine, so the 548-bit east-bound bus would take about 41% of them without
using the channels. The floorplan above was drawn again from the placed areas in the same
way.

Sum-table size
~~~~~~~~~~~~~~

We keep ``SUM_ENTRIES`` at 32. Quick synthesis of the combine gives 34,537 cells at 17
entries and 42,284 at 64, so the total stays well above 111,000 at every setting, and a
smaller table cannot bring the design back to the estimate. It would cost rate instead.
At 16 entries, whose MSS floor (Throughput) lies above most of the workload's jobs, the run
gave ``stream_rate_pct`` 98.01, under the goal of 99, and the idle_busy test failed with
the ring stopped at 385 credits.

Slice
~~~~~

The slice is drawn for the NW position, with its band-facing edge at the bottom. The eight
macros stand along the outer (north) long edge in four mirrored pairs, each pair's M4 pins
facing a shared channel. Each file sends 146 nets through the channel (64 read and 64
write bits, two addresses, two enables and two clocks; its 64 mask pins are tied beside
the pins), and all 292 of a pair leave through the channel's south mouth toward the logic.
M3 and M5 give 34.3 vertical tracks per um after the global router's reduction, so a mouth
at 60% use needs 14.2 um. The back of a pair carries no pins, so pairs stand one halo
(1.08 um) apart and the outer files on the core's edge, and the four channels share the
rest of the 137.808 um core width: 16.848 um each. Each channel keeps rows only in a
4.32 um strip beside each pin edge, for the tie cells, hold buffers and clock buffers of
the pins, so that the placer does not fill the mouth with logic (run 08).

All signal pins are on the band-facing edge. The broadcast inputs (547 pins) take the
outer half, the read data, pieces and read requests (587 pins) the inner half facing the
combine, and the clock pin the middle. Each 58.75 um half offers 1,224 M5 tracks, so either
group uses about every other track. Data flows from the edge up to the macros and back down
through the rotator.

Combine
~~~~~~~

Slice read data and pieces enter the north and south edges straight across the channel
from the slices' inner halves (1,174 pins on each 144 um edge, 3,000 M5 tracks). Job fields
and template writes enter the west edge from the west part, and the stream leaves the east
edge into the east part (579 pins on 2,658 M4 tracks, 1 um clear of either end of the
129.6 um edge). The four template macros stand in two mirrored pairs stacked one above the other, 6.48 um from the west edge,
each pair with a 9.72 um pin channel (two thirds of a pair's 288 nets through one mouth at
60% use). The channels open at their outer ends and into a 12.99 um corridor between the
pairs, sized for the 256 read nets at the same use, which takes the write data in from the
west and the read data out to the east. The corridor faces the middle of the template write
pins, so the job-field pins below the pairs keep 36 um to pass. Side by side in one row
across 54 um of the core, the second pair had stood where the slices' read data meets from
the north and south edges, and the global route overflowed over it and its channel (run 28).

Top logic and the east-bound bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west part holds read intake, the planner, the job table, credits, APB and the
broadcast root, which drives the west slices through the west branch register. The east
part holds the east branch register and the output stage. The bus to the east branch
carries 512 data bits, the row (7), cut (6), end (7), two swap bits, two entries (12) and
two write strobes, 548 bits in all.

Over the combine the top may use only M6 and M7, and the bus runs east on M6. The 55 um
band holds 55 / 0.064 = 859 M6 tracks, of which we count three quarters, about 640, as
usable before the power via stacks from M8 down to the partitions' M5 supply pins and the H
bar take their share. The bus alone would take 550 / 640 = 86%. We therefore plan to move
part of it into the two 8 um channels north and south of the band, with repeaters. Each
channel offers 166 M4 and 125 M6 tracks, and about 140 bits in each leave some 270 bits,
42% of the usable M6, over the combine. The other way out, a taller combine, would need
about 79 um of band for 60% use. A global route trial of the top settles the split.

Pins and layers
~~~~~~~~~~~~~~~

* ``rd_`` pins (529) stand on M6 on the west edge within the band, and ``tx_`` pins (579)
  on M6 on the east edge within the band. The 859 M6 tracks of the band edge give one pin
  per 1.5 tracks or more.
* The clock pin stands on the north edge on the centre line, with ``rst_n`` beside it. The
  ``desc_``, ``cr_`` and APB pins stand on M7 on the north edge above the NW slice's west
  half and are routed over it on M7.
* ``scan_out`` stands on M7 along the north edge and ``scan_in`` and ``scan_en`` along the
  south edge, crossing the slices on M7. Bits whose chain ends in ``u_slice1`` or
  ``u_slice3`` stand east of the centre line, the others west of it, clear of the
  ``desc_`` group and of the clock pin. The 8 um centre channel alone holds about 100 M7
  tracks an edge, too few for the 111 scan outputs.
* Partitions route M1 to M5, with their supply pins on M5. The top routes up to M7 and uses
  only M6 and M7 over the partitions. The H-tree uses M6 and M7. M8 and M9 carry power.


Clock tree
----------

The clock pin feeds a trunk that runs down the central channel between the two north
slices to a root buffer in the channel above the combine, about 90 um. Below it a symmetric
H reaches the four slice taps, with its bar on M6 over the combine (125.5 um, from x = 58.75
to x = 184.25) and its legs on M7 (31.5 um each way from the band's centre line). Each
slice tap sits in the channel beside the slice's clock pin, in the middle of its band-facing
edge, about 216 um of wire from the pin. The combine tap and the two band-part taps hang off
the tree with matched delay, and the ungated branch has its own tap. Buffers stand only in
channels and band parts, not over a partition, and the tree's wires use a double-width,
double-spacing rule. Our own script builds the tree, and its tap report gives each tap's
arrival at SS and FF.

Insertion delay at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - clock pin to tap
     - 200 ps
   * - root clock gate
     - 40 ps
   * - inside each partition
     - 330 ± 10 ps
   * - **total**
     - **at most 580 ps, limit 595 ps (15 ps margin)**

The partitions share one latency so that the taps can be balanced to each other. The
combine sets it: its response and sum-table registers sit behind clock gates that the tree
builder clocks near the root, and its tree alone came out at 317 ps (run 09). The slice's
tree is about 176 ps as built, and delay buffers at its clock pin make up the rest. The
first plan gave each partition 200 ps and the trunk 260 ps; the H-tree as built reaches the
slice taps in about 190 ps (run 12).

Skew across the hierarchy, counting registers and macro clock pins:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - tap arrival spread
     - 20 ps
   * - partition window (± 10 ps)
     - 20 ps
   * - macro clock lead at SS
     - 50 ps
   * - remainder
     - 10 ps
   * - **total**
     - **100 ps**

Each partition's port registers form one skew group held to the common target within
± 10 ps, so that paths between levels meet hold under OCV with little repair. Minimum-delay
budgets at the partition ports put any remaining hold repair on the launching side, and
hold buffers stay under 8% of cell area at every level.


Partition port budgets
----------------------

Every partition port has a register on both sides, so a path between levels is the
launching level's register and wire, one hop across a channel, and the capturing level's
wire and register. Of the 862 ps left after setup uncertainty, each level keeps 250 ps on
its own side and the hop gets 362 ps, which holds the longest hop (a slice's pins spread
along the combine's 144 um edge) twice over. Hold repair stays on the launching side: an
output holds its data 40 ps past the level's mean clock arrival, which covers the tap
spread and the port-register window of both levels. The delays count from the mean clock
arrival at the level's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max / min
     - Output max / min
   * - every partition port but those below
     - 612 / 40 ps
     - 612 / -40 ps
   * - ``rr{i}_valid`` at the combine, ``rr_valid`` at the slice
     - 250 / 40 ps
     - 712 / -40 ps

``rr{i}_valid`` enables the clock gate of its response register, and the tree builder
clocks that gate near the root, about 160 ps ahead of the registers (run 09). The valid bit
leaves a register beside the slice's pin and crosses the channel straight, so it gets 150 ps
in the slice and 100 ps for the hop, and the combine keeps the rest for the gate's enable
setup. Flat timing checks the sum.


Power grid and IR drop
----------------------

M8 and M9 carry power from bump points on M9 at a 50 um pitch per rail under 16 um pads,
about 25 per rail over the die. The top's grid reaches the partitions' M5 supply pins
through via stacks, and each partition's own grid runs from M5 down to the rails.

The static IR limit of 2.5% per rail is shared between the levels, because their drops
add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - top (bumps to partition supply pins and top cells)
     - 1.5%
     - 10.5 mV
   * - each partition (supply pins to cells and macros)
     - 1.0%
     - 7.0 mV
   * - **sum**
     - **2.5%**
     - **17.5 mV**

The analysis takes 2.5 mW per macro (an estimate), 90 mW for the 36 macros.


Murphi models: decisions and results
------------------------------------

Two Murphi models check the protocols at the smallest sizes at which requests collide.
``make model`` runs both, and one variant of each with a rule switched off, which must
fail.

* Credit and ring model (``credit_ring``), a message model. It has two job slots and four
  templates, a ring of eight lines, two sum entries, and a header cap of four over four
  staging lines. A line stands for 64 bytes as 4 bytes, sequence numbers wrap at 16 and
  segment numbers at 8. Four job kinds are offered in any order: a two-segment job whose
  middle line is cut, a job with a two-line header, a discard job, and a one-segment job
  over two lines. Lines return in any order, and one core reset may come at any step.
  Reads in flight at the reset turn stale, and the fabric may return or cancel them. A
  message that a state does not expect is an error.
* Fold model (``sum_fold``), a cycle model. It has three sum entries (not a power of two)
  and four job kinds: a cut with a partial last line, a cut in the job's last line,
  segments that end on line boundaries, and a segment of three pieces. At most one line's
  pieces are captured per cycle, and the entry index is fixed at the planner from the
  top's copy of the window. The fold reads the entry in the cycle after capture, registers
  the result and writes it in the next cycle.

.. list-table::
   :header-rows: 1

   * - Check
     - ``credit_ring``
     - ``sum_fold``
   * - ownership
     - one read in flight per ring slot, and a credited slot holds no line
     - an entry is never reused while open, and the head and tail of one line never go
       to one entry
   * - data
     - a line is accepted only for its own sequence number and never when stale, and
       header lines go to their own job's template
     - no piece is lost or counted twice
   * - order
     - credits follow the requester's sequence, and frames leave in segment order from
       their own template
     -
   * - deadlock
     - no state is stuck, and from every state the engine can drain completely
     - from every state a checksum can still be taken

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``credit_ring``
     - no error found
     - 2,080,925
     - 8,913,094
     - 107 s
   * - ``sum_fold``
     - no error found
     - 200,608
     - 579,177
     - 9 s
   * - ``credit_ring`` with ``DRAIN_RULE`` false
     - fails as expected, a stale line is accepted (14-step counterexample)
     -
     -
     -
   * - ``sum_fold`` with ``BYPASS`` false
     - fails as expected, a fold reads an entry without its last piece (7-step
       counterexample)
     -
     -
     -

The whole target took 2 min 18 s on four threads. The search runs on four threads, so
each run can find a different counterexample, a step or two longer or shorter. Each
counterexample is also a testbench case. The core_reset test returns lines credited before
a reset in the first cycles after it, with the requester's rule after ``rst_n`` kept
(Interface, Lines and credits), and the ipv6 test returns a job in sequence order at one
line a cycle, so that pieces fold back to back on one entry.

Decisions
~~~~~~~~~

* The requester issues a read in the same step as its credit, the worst case.
* The header cap must not exceed the staging depth.
* ``SUM_ENTRIES`` must be at least 2, because a cut line needs two open entries.
* ``seg_retire`` crosses one output flop in the combine and one input flop in the top,
  and the model carries that lag.
* The sum table has a write register, and the fold operand and the completion compare
  read through it.
* The model's intake takes the lowest free slot whose next template is free, and admits a
  discard job whatever its template. The RTL is stricter. It takes slots in turn and holds
  every descriptor for the template.
* The model clears the completion register in the cycle of a take, so takes are at least
  two cycles apart. That is harmless at MSS 1,024 or more but caps one-beat frames at one
  per two cycles. The RTL checks the two oldest segments instead and can take in
  consecutive cycles, which the model does not cover.

We also ran temporary copies with one rule broken, and each failed:

.. list-table::
   :header-rows: 1

   * - Change
     - Failure
   * - header cap 5 over 4 staging lines
     - staging overflow
   * - intake ignores a busy template
     - a header is written to another job's template
   * - the walker ignores the busy bit
     - a credited slot still holds a line
   * - window test ≤ instead of <
     - a piece outside the window, an entry reused while open
   * - no ``seg_retire``
     - deadlock
   * - ``SUM_ENTRIES`` 1
     - deadlock

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* APB, scan and clock gating.
* The output path and ``tx_tready``. In the fold model a loaded template and output room
  are one free ready input.
* Discards for a wrong ``first_seq``, which take the same path as range discards.
* A requester that returns an uncredited line or a duplicate. The awaited map keys on the
  ring index, so such a line at an awaited index would be accepted, and the requester's
  rules exclude it.
* Partial header lines, half-line template writes and the slice's macro timing.
* The real 16-bit sums and byte swaps, which the Python reference model checks, and the
  wrap at 2^16.
* A second reset. The model passes with two, but takes 259 s, so the target runs one.
* The delay of line and template frees, which act at once in the credit model. Their real
  delay can only hold back a credit or an intake.
