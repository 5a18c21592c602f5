Staghorn-TXG interface
======================

The engine takes TCP send jobs as descriptors, asks the fabric for each job's lines by
credits, receives the lines out of order and sends the job as TCP segments on an
AXI4-Stream to the MAC. Software sees a small APB register file. All ``clk`` ports are
sampled and driven at the rising edge of ``clk``, and all APB ports at the rising edge of
``pclk``.

Byte 0 of any 512-bit line or beat is bits [7:0], and byte i is bits [8i+7:8i]. Header
fields of more than one byte are big-endian (network order).


Ports
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - clk
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - clk
     - the engine takes a descriptor at this edge if ``desc_valid`` is high
   * - ``desc_data``
     - in
     - 128
     - clk
     - the descriptor
   * - ``rd_valid``
     - in
     - 1
     - clk
     - a line is returned in this cycle (no ready)
   * - ``rd_seq``
     - in
     - 16
     - clk
     - the line's sequence number
   * - ``rd_data``
     - in
     - 512
     - clk
     - the line
   * - ``cr_valid``
     - out
     - 1
     - clk
     - one credit per cycle in which it is high
   * - ``tx_tvalid``
     - out
     - 1
     - clk
     - a beat is offered to the MAC
   * - ``tx_tready``
     - in
     - 1
     - clk
     - the MAC takes the beat
   * - ``tx_tdata``
     - out
     - 512
     - clk
     - beat data
   * - ``tx_tkeep``
     - out
     - 64
     - clk
     - valid bytes of the beat
   * - ``tx_tlast``
     - out
     - 1
     - clk
     - last beat of a frame
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB4 PSEL, PENABLE (not used, see Registers), PWRITE
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_wdata``, ``apb_strb``
     - in
     - 32, 4
     - pclk
     - write data and byte strobes
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - pclk
     - APB4 PREADY and PSLVERR, ``apb_ready`` gated by ``presetn`` directly
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 111, 111
     - clk, pclk
     - scan chain inputs and outputs, tied off in the RTL until insertion

Scan bits at the top ports:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Shift clock
   * - [39:0]
     - top's own logic
     - ``clk``
   * - [40]
     - top's own logic, APB domain
     - ``pclk``
   * - [48:41], [56:49], [64:57], [72:65]
     - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``, chain 0 in the lowest bit
     - ``clk``
   * - [110:73]
     - ``u_combine``
     - ``clk``


Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Valid range
   * - [15:0]
     - ``first_seq``, sequence number of the job's first line
     - equal to the engine's next sequence number
   * - [23:16]
     - ``hdr_len``, header bytes
     - 1 to 128, even
   * - [41:24]
     - ``pay_len``, payload bytes
     - 1 to 262,143
   * - [55:42]
     - ``mss``
     - 64 to 9,216
   * - [56]
     - ``ipv6``, 0 for IPv4
     -
   * - [63:57]
     - ``l3_off``, offset of the IP header in the header
     - even, ``l3_off`` + 20 (IPv4) or + 40 (IPv6) ≤ ``l4_off``
   * - [70:64]
     - ``l4_off``, offset of the TCP header
     - even, ``l4_off`` + 20 ≤ ``hdr_len``
   * - [71]
     - reserved
     - ignored
   * - [103:72]
     - ``tcp_seq``, TCP sequence number of payload byte 0
     -
   * - [119:104]
     - ``ip_id``, IPv4 ID of segment 0
     - ignored for IPv6
   * - [127:120]
     - ``flag_mask``, AND mask on the TCP flags of every segment except the job's last
     -

A job has hdr_lines = ceil(``hdr_len`` / 64) header lines followed by
pay_lines = ceil(``pay_len`` / 64) payload lines, at consecutive sequence numbers from
``first_seq`` (mod 2^16). Header line h carries template bytes 64h to 64h+63, and payload
line L carries payload bytes 64L to 64L+63. Bytes beyond ``hdr_len`` in the last header
line and beyond ``pay_len`` in the last payload line are ignored.

The engine keeps a next sequence number, 0 after a core reset. Each accepted descriptor
advances it by hdr_lines + pay_lines, computed from the raw fields, discard jobs included.
For a discard job ``hdr_len`` may then be up to 255 and either count may be 0.

Discard jobs
~~~~~~~~~~~~

A descriptor with any field out of range, or with ``first_seq`` different from the next
sequence number, becomes a discard job. It takes a slot until its lines are in, its lines
are credited like any other and dropped on arrival, and nothing is sent for it.
``ERROR.DESC_RANGE`` is set for a range fault and ``ERROR.DESC_SEQ`` for a sequence fault
(both when both apply), and ``DISCARD_COUNT`` increments once. Its lines are not counted in
``DROP_COUNT``. A discard job with no lines (``hdr_len`` and ``pay_len`` both 0) takes no
slot.

The lines of a discard job are credited and awaited at the engine's sequence numbers,
from the next sequence number. A requester that returns them under its own different
numbers has them dropped as not awaited, and their ring lines then stay busy until a core
reset.

Acceptance
~~~~~~~~~~

A descriptor is taken at an edge at which ``desc_valid`` and ``desc_ready`` are both high.
``desc_ready`` comes from a register and does not depend on ``desc_valid`` or
``desc_data`` in the same cycle. It is high only when all of these hold:

* the core is out of reset and ``CTRL.INTAKE_EN`` is 1;
* the engine holds no descriptor. After each take ``desc_ready`` is low for 17 cycles
  while the descriptor is checked and the MSS reciprocal computed, so takes are at least
  18 cycles apart. After a descriptor with a range fault the next take can come 4 cycles
  later;
* the next job slot is free. Jobs with at least one line take slots 0 to 7 in turn, and a
  slot is held until every line of its job has arrived. A descriptor therefore waits for
  the job that last took that slot, even when other slots are free;
* that slot's next template is free. Each slot alternates between two templates for its
  jobs that are not discard jobs. A template is held from its job's take until the
  checksum of that job's last segment is taken, the event that ``SEG_COUNT`` counts.

The slot and template conditions apply to every descriptor, discard jobs included, because
``desc_ready`` cannot see the descriptor. A descriptor that waits only for its slot is
taken at the ninth edge after the edge at which the slot's last line is sampled at
``rd_``, for header, payload and discard lines alike. One that waits only for a template is
taken no later than the edge at which the first beat of that template's job's last frame
is on ``tx_``. The requester may withdraw a descriptor that has
not been taken.


Lines and credits
-----------------

Credit k after a core reset (the k-th cycle in which ``cr_valid`` is high) allows the
requester to return the k-th line of the engine's sequence. That sequence is the lines of
accepted jobs in descriptor order, each job's header lines first. Credits come in that
order, at most one a cycle, and only for jobs already accepted. At most 512 lines are
credited and not yet freed.

The requester must:

* return each credited line exactly once, after its credit, with its sequence number on
  ``rd_seq``, in any order and at most one a cycle;
* return the lines of discard jobs as well;
* be reset with ``rst_n``. Its credit count restarts at zero, it ignores ``cr_valid`` while
  ``rst_n`` is low, and its sequence restarts at 0;
* offer no descriptor after ``rst_n`` until every read issued before the reset has
  returned or been cancelled in the fabric.

The engine takes every line or drops it. A line is dropped in these cases, and a dropped
line changes nothing beyond what is stated here:

* a line whose ring index (``rd_seq[8:0]``) is not awaited is dropped, sets
  ``ERROR.LINE_DROP`` and increments ``DROP_COUNT``;
* a line that arrives while the core is in reset is dropped without a count;
* a line of a discard job is dropped without a count.

The engine checks the awaited bit of the ring index only. A stale, duplicate or uncredited
line whose ring index is awaited is taken as the awaited line and corrupts that job. The
requester's rules above exclude this.


Frames
------

Segments
~~~~~~~~

A job has nseg = ceil(``pay_len`` / ``mss``) segments. Segment k (0 to nseg − 1) holds
payload bytes [k × mss, k × mss + len_k), where len_k = mss except
len_{nseg−1} = pay_len − (nseg − 1) × mss. Frame k is template bytes [0, ``hdr_len``) with
the patches below, followed by the segment's payload. Its length is F = hdr_len + len_k.

Header patches
~~~~~~~~~~~~~~

Offsets are from template byte 0. The template's own values of the patched fields are
ignored, and every other template byte is sent as it is.

.. list-table::
   :header-rows: 1

   * - Field
     - Offset
     - Value
   * - IPv4 total length
     - l3_off + 2
     - hdr_len − l3_off + len_k
   * - IPv4 ID
     - l3_off + 4
     - ip_id + k (mod 2^16)
   * - IPv4 header checksum
     - l3_off + 10
     - checksum of bytes [l3_off, l4_off) with this field zero and the patched length and ID
   * - IPv6 payload length
     - l3_off + 4
     - hdr_len − l3_off − 40 + len_k
   * - TCP sequence number
     - l4_off + 4
     - tcp_seq + k × mss (mod 2^32)
   * - TCP flags
     - l4_off + 13
     - T & (k = nseg − 1 ? 0xFF : flag_mask) & (k = 0 ? 0xFF : 0x7F), where T is the template
       byte (CWR only on the first segment)
   * - TCP checksum
     - l4_off + 16
     - checksum of the pseudo-header, TCP header and payload below

The TCP checksum covers:

* the pseudo-header, for IPv4 the address words at l3_off + 12 to l3_off + 19, the word
  0x0006 and the TCP length, for IPv6 the addresses at l3_off + 8 to l3_off + 39, the TCP
  length and 0x0006;
* the TCP header bytes [l4_off, hdr_len) with the checksum field zero and the patched
  sequence number and flags;
* the segment's payload.

The TCP length is hdr_len − l4_off + len_k.

Checksums
~~~~~~~~~

Words are big-endian byte pairs at even offsets from the start of the field's region. An
odd trailing byte is the high byte of a word whose low byte is zero. Words are added by
the end-around-carry sum S = a + b, with S = S − 0xFFFF when S exceeds 0xFFFF. The result
does not depend on the order of the words, and it is 0x0000 only when every word is zero.
A checksum is S ^ 0xFFFF.

Beats
~~~~~

Frame byte f is in beat floor(f / 64), byte lane f mod 64. A frame takes ceil(F / 64)
beats. ``tx_tkeep`` is all ones on every beat except the last, whose ``tx_tkeep`` has the
low ((F − 1) mod 64) + 1 bits set, and ``tx_tlast`` is high on the last beat only. Bytes
whose ``tx_tkeep`` bit is low are zero. As in AXI4-Stream, ``tx_tdata`` and ``tx_tkeep`` carry a
beat only while ``tx_tvalid`` is high, and between beats they may hold anything, unknown
values too in a four-state simulation after reset. ``tx_tlast`` is low whenever
``tx_tvalid`` is low.

Frames leave in descriptor order of their jobs and in segment order within a job, however
the lines were returned. No gap is needed between frames. ``tx_tvalid`` may be low between
any two beats, inside a frame as well, and ``tx_tready`` may be low for any number of
cycles without loss or repetition of a beat.

MAC rule
~~~~~~~~

The MAC transmit FIFO sees ``rst_n``. When ``rst_n`` falls it discards the frame whose
``tx_tlast`` it has not yet taken, and it ignores the stream while ``rst_n`` is low. A
frame cut off by a core reset would otherwise join the first frame after the reset.


Rate and latency
----------------

* Stream rate: with ``tx_tready`` held high and descriptors offered back to back,
  ``tx_tvalid`` is high in at least 99 of any 100 consecutive cycles, from 5,000 cycles
  after the first take until the first beat of the last job, when all of these hold:

  * the MSS is at least 32,768 / ``SUM_ENTRIES`` bytes (1,024 at the default 32 entries);
  * each line is sampled at ``rd_`` at most 470 − mss / 64 cycles after the edge of its
    credit (326 at MSS 9,216, 447 at MSS 1,448);
  * each job gives at least 18 beats on ``tx_``, because takes are 18 cycles apart
    (Acceptance), and at least one beat more than it has lines, because the walker spends
    one cycle between jobs;
  * each job gives at least h × (L + 10) / 4 beats, where h is its header lines and L the
    return latency in cycles, because at most four header lines are credited and not yet
    written.

* Latency: when the last beat of every earlier frame has been taken at ``tx_`` at or before
  the edge at which a segment's last line is sampled at ``rd_``, and ``tx_tready`` is high
  from that edge on, the segment's first beat is on ``tx_`` no later than 24 cycles after
  that edge. This holds also when that line is the job's header line.


Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5458_4701
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] INTAKE_EN, [1] CLOCK_FORCE
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0001_0000
     - [3:0] jobs in the job table (0 to 8), [13:4] busy ring lines (0 to 512), [16] idle
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0x0000_0000
     - [0] DESC_RANGE, [1] DESC_SEQ, [2] LINE_DROP
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - 0
     - lines sampled at ``rd_`` out of reset whose ring index was not awaited, saturating
       at 0xFFFF_FFFF
   * - 0x014
     - ``DISCARD_COUNT``
     - RO
     - 0
     - discard jobs, saturating at 0xFFFF_FFFF
   * - 0x018
     - ``JOB_COUNT``
     - RO
     - 0
     - accepted jobs that are not discard jobs, wrapping
   * - 0x01C
     - ``SEG_COUNT``
     - RO
     - 0
     - segments whose checksum was taken, wrapping

Fields:

* ``CTRL.INTAKE_EN`` at 0 stops the acceptance of descriptors. Jobs already accepted run
  to the end.
* ``CTRL.CLOCK_FORCE`` at 1 holds every root clock gate open. It changes no function.
* ``STATUS.jobs`` counts slots held. A slot is freed when its job's lines are all in, so
  the job's frames may still be on their way.
* ``STATUS.idle`` is 1 when no root clock gate would be open for work, leaving out the
  APB access itself and ``CTRL.CLOCK_FORCE``. That is, no descriptor is held or in
  intake, no job is open in the job table or the combine, no ring line is busy, no line or
  header row is on its way through the top, no credit, free or retire event is in flight,
  the output stage holds no beat and ``tx_tvalid`` is low. A descriptor offered and not
  yet taken does not count.
* ``DROP_COUNT`` and ``ERROR.LINE_DROP`` count and flag the same events. Lines of discard
  jobs and lines dropped while the core is in reset are not counted.
* ``SEG_COUNT`` counts a segment when its checksum is taken, a few cycles before its first
  beat reaches ``tx_``. It equals the frames sent once ``STATUS.idle`` is 1.
* A counter, ``ERROR`` bit or ``STATUS`` field follows the port event that changes it (a
  take at ``desc_``, a line at ``rd_``, or the beat at ``tx_`` that last uses a ring line)
  within 24 cycles, and ``STATUS.idle`` rises within 64 cycles of the last activity.
* Unused bits read as 0, and writes to them are ignored.

Access rules:

* A transfer starts at the first ``pclk`` edge at which ``apb_sel`` is high and the
  previous handshake has settled, and ``apb_write``, ``apb_addr``, ``apb_wdata`` and
  ``apb_strb`` are sampled there. ``apb_enable`` is not used. This deviates from APB4, in
  which the slave acts in the access phase. A master that follows APB4 holds these signals
  until ``apb_ready``, and ``apb_ready`` never rises in the setup phase, so it sees no
  difference. For a transfer that directly follows another, the sampling edge falls a few
  cycles into the access phase.
* ``apb_ready`` is high for one cycle per transfer, no later than 10 ``pclk`` cycles after
  the first edge at which ``apb_sel`` is high for it, because each access crosses into the
  ``clk`` domain by the handshake.
* The full 12-bit address is decoded. An address not in the table, including any with
  ``apb_addr[1:0]`` not zero, completes with ``apb_slverr`` and read data 0, and a write
  to it has no effect.
* Writes to RO registers are ignored without an error.
* ``apb_strb`` applies to ``CTRL`` and ``ERROR``. Their fields are in byte 0, so a write
  with ``apb_strb[0]`` low changes nothing.
* An access that reaches the ``clk`` domain while the core is in reset completes with
  ``apb_slverr`` and read data 0.
* The registers and counters are reset by the core reset only.


Resets
------

Both clocks must run while their reset is low. ``pclk`` may stop between APB transfers.
Both resets are asserted at power-up, the
core reset before any traffic and the APB reset before any access. ``scan_en`` is 0 in
``func``. No port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is held low for at least 8 ``clk`` cycles. Edges below are counted among the
rising ``clk`` edges at which ``rst_n`` is sampled, and a change of ``rst_n`` close to an
edge can move them by one.

* ``desc_ready``, ``cr_valid`` and ``tx_tvalid`` go low at the fifth edge at which
  ``rst_n`` is sampled low (two synchroniser stages and two pipeline stages, then the port
  register). The logic behind them enters reset at the same edge, and they stay low until
  it leaves reset. A transfer completed before they fall belongs to the session being
  reset and is lost with it.
* All jobs are dropped. A frame that has started at ``tx_`` is cut off without
  ``tx_tlast``, and the MAC rule above removes it.
* The registers and counters return to their reset values, the next sequence number and
  the credit count to 0.
* A line sampled at ``rd_`` while ``rst_n`` is low, or at one of the first four edges at
  which it is high, is dropped without a count. From the fifth edge a line that is not
  awaited is counted, and no line is awaited before the first credit.
* ``desc_ready`` rises at the fifth edge at which ``rst_n`` is sampled high, because
  ``CTRL.INTAKE_EN`` is back at 1, so a descriptor offered in the first cycle after
  ``rst_n`` rises is taken at the sixth edge at the earliest.
* An APB access that is in progress when ``rst_n`` falls completes either with its normal
  result or with ``apb_slverr``. One whose request reaches the ``clk`` domain before the
  fifth edge with ``rst_n`` high completes at once with ``apb_slverr`` and read data 0,
  which is the likely outcome for an access started in the first ``pclk`` cycle after
  ``rst_n`` rises. A later one sees the reset values. ``apb_ready`` keeps working
  throughout.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` is held low for at least 4 ``pclk`` cycles.

* ``apb_ready`` is low while ``presetn`` is low.
* Traffic, the registers and the counters are not touched, and ``CTRL`` keeps its value.
* An access in progress when ``presetn`` falls is abandoned. A write then takes effect or
  not, and read data is lost.
* An access whose ``apb_sel`` is high in the first cycle after ``presetn`` rises starts
  two edges later, when the synchroniser releases, and completes normally within the same
  bound of 10 ``pclk`` cycles.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or three ring lines are freed in one cycle (payload line read, header line
       written, discard line dropped)
     - They are different lines, and all are freed in that cycle. ``STATUS`` busy lines
       falls by their number, and rises by one if a credit is sent in the same cycle.
   * - A credit and a free of the same ring line in one cycle
     - The credit waits. The walker sees the line busy in that cycle and credits it in a
       later one.
   * - A stale line and a fresh credit of the same ring index, in one cycle or later
     - The stale line is taken as the new line (see Lines and credits). The requester's
       rule after ``rst_n`` excludes the case.
   * - A read and a write of one template row in one cycle
     - Cannot occur. A template is written only after the combine has freed it, and read
       only once it is loaded. The macro models assert it.
   * - A slot released and a new descriptor in one cycle
     - The descriptor cannot take that slot in that cycle. The slot is offered from the next
       cycle, as is a template freed in that cycle.
   * - An APB write to a counter and its increment in one cycle
     - The increment is kept and the write is ignored.
   * - An APB read of a register in the cycle it changes
     - The read returns the value before the change. Seen from the APB, a read returns a
       value that the register held during the access.
   * - An ``ERROR`` write of 1 and a new error of the same bit in one cycle
     - The new error wins and the bit stays 1.
   * - Two errors or two counted events in one cycle
     - Each bit is set and each counter counts its own event.
   * - ``CTRL.INTAKE_EN`` cleared while a descriptor is offered
     - A descriptor may still be taken while the write is in flight, and none is taken once
       the write has completed on the APB.
   * - Lines returned in any order
     - The order is free. Frames and their contents do not depend on it.
