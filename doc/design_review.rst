Staghorn-TXG design review
==========================

The architecture plan was reviewed against the requirements by working concrete cases
through it. Each row gives a fault that was shown with its case, and the fix that the plan
or the specification now carries. Tests are runs of the top-level testbench
(``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 17 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Status
   * - R1
     - The east slices got each line one cycle after the west slices. In-order lines 25
       (east) and 26 (west) then gave their pieces to the combine in one cycle, two of
       them on one sum-table entry, and a piece was lost.
     - high
     - A matching register on the west branch. Every slice sees each line two cycles after
       the broadcast root.
     - ipv6 (one job returned in sequence order at one line a cycle through all four
       slices) and workload, with the combine's assertion of one line's pieces per cycle
       active in every run
     - fixed
   * - R2
     - Payload lines of segment 0 return before the job's header line. The segment
       completes and is patched from a stale template, and its checksum misses the header
       and pseudo-header sums.
     - high
     - A loaded flag per template. A segment is sent only when complete and loaded, and the
       latency with the header line last is budgeted.
     - ipv6, with the header line returned last in three jobs and first in two, and the
       latency of each held to 24 cycles
     - fixed
   * - R3
     - Two short jobs with two-line headers return four header lines on consecutive
       cycles. The template port takes half a line a cycle, and a two-line staging buffer
       overflows.
     - high
     - A four-line staging buffer, and at most four header lines credited and not yet
       written.
     - short_jobs
     - fixed
   * - R4
     - A slot takes a new job while its old job drains. The old job's remaining segments
       are patched with the new job's sequence number, ID, MSS and lengths.
     - medium
     - Each template keeps its own copy of the patch fields.
     - short_jobs (24 jobs with the MAC stalled, so that slots and templates are reused
       while earlier jobs drain)
     - fixed
   * - R5
     - The last line of a job is partial (payload 65,000, MSS 1,448). All 64 bytes fold
       into the last segment, its count never equals its length and the stream stops. With
       a short last segment one line also holds two segment ends.
     - high
     - An end byte per line. The tail piece is cut at the end and stray bytes are masked.
     - workload (60,000 and 65,000), backpressure (65,180), ipv6 (14,480) and cases, all at MSS 1,448, every checksum
       checked)
     - fixed
   * - R6
     - The swap rule, read as the offset of a piece's first byte, never swaps a tail
       piece. At MSS 1,025 half the segments get a wrong TCP checksum.
     - medium
     - The rule is stated per piece, head by (64 × line − segment × MSS) mod 2 and tail by
       the cut's parity.
     - ipv6 (MSS 1,025, IPv4 and IPv6) and cases
     - fixed
   * - R7
     - ``tx_tready`` is low for about 30% of cycles at line rate, with seven or eight
       registers between the slice read and the pins and nowhere to hold them. Beats are
       lost or repeated.
     - high
     - Slice reads are issued only when the output buffer has room for everything in
       flight.
     - backpressure (``tx_tready`` random at 70% and long stalls)
     - fixed
   * - R8
     - Root gates close while the controller sees no work. Resets do not reach the
       partitions, ``desc_ready``, ``cr_valid`` or ``tx_tvalid`` freeze high, and the
       first line after credits is lost at a closed west tap.
     - high
     - An ungated branch for the controller, the reset path, the APB handshake, the input
       registers and the output valid registers. Gates are held open through reset, and
       each gate has a stated open rule.
     - idle_busy (a line and a descriptor in the first cycle after idle), four-state
       simulation after reset (planned), assertion that no output valid is held by a
       closed gate
     - fixed
   * - R9
     - Lines credited before a core reset still return after it. A stale line overwrites
       a new line of the same ring index, its pieces fold into a live segment, and a
       duplicate pushes a byte count past its length.
     - high
     - A map of awaited lines. A line not awaited is dropped and counted, and the
       requester is reset with ``rst_n``.
     - core_reset (stale lines in the first cycles after reset), desc_errors (a line beyond the
       credits)
     - fixed
   * - R10
     - No MSS range. MSS 50 puts two cuts in one line, MSS 40,000 needs more lines than
       the ring holds, and MSS 0 has no reciprocal. Each hangs the engine.
     - high
     - MSS 64 to 9,216, payload 1 to 262,143 and header 1 to 128 bytes. Other descriptors
       become discard jobs with an error bit.
     - desc_errors (MSS 63, 64, 9,216 and 9,217, bad header lengths, a wrong first_seq)
     - fixed
   * - R11
     - Port registers at 200 ± 20 ps in each partition and a 20 ps tap spread give up to
       60 ps of skew at partition ports. At FF about 5,600 crossing bits would need three
       hold buffers each, most of the 8% hold-buffer budget.
     - medium
     - Every partition port is registered, the port registers form a skew group within
       ± 10 ps, and minimum-delay budgets put hold repair on the launching side.
     - flat hold at SS and FF in both modes by the flat timing script
       scripts/flat_timing.tcl (planned), hold-buffer share from each level's sign-off
       (planned)
     - fix in the plan, runs planned
   * - R12
     - The macro clock lead (28 ps or more at FF, 48 to 87 ps at SS) puts macro arrivals
       outside the partition window and the hierarchy skew past 100 ps.
     - medium
     - The lead is budgeted at most 50 ps at SS and counted in the skew. ``wmask_in`` is
       tied high, and one delay cell per macro input covers a short lead.
     - macro hold at FF in each partition's sign-off (planned), skew with macro clock pins
       from the clock tree's tap report (planned)
     - fix in the plan, runs planned
   * - R13
     - The east-bound broadcast (about 550 bits) over a 55 um combine takes about 85% of
       the usable M6 before the power via stacks and the H bar.
     - medium
     - Part of the bus runs in the channels with repeaters, or the combine is made taller.
     - top global route trial with the bus plan, overflow report recorded in runs/
       (planned)
     - fix in the plan, run planned

Points settled in the specification
-----------------------------------

These are not faults, but they decide correctness and are now written down.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Point
     - Where settled
     - Covering test
   * - Sequence numbers, the credit walk and global segment numbers compare modulo 2^16.
     - Specification, Segment planner
     - wrap (one job past the 16-bit sequence and segment wrap)
   * - The event that frees a sum-table entry (checksum taken) is the one the credit window
       counts.
     - Specification, Sum table and completion
     - small_mss
   * - The ring sustains full rate only up to a return latency that falls as the MSS grows
       (470 − mss / 64 cycles, 447 at MSS 1,448), so the testbench's fabric model stays
       below that.
     - Specification, Throughput, and Interface, Rate and latency
     - workload

Second review
-------------

A second pass over the specification found four more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 17 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Status
   * - S1
     - The west gate was open only while credits exceeded lines received or
       ``desc_valid`` was high. Once every credited line of a job had arrived while its
       next line waited for a ring line, the gate closed and the walker never resumed.
     - high
     - The west gate stays open while any job is open or any line is in the west
       pipeline, and while an APB access to that branch is pending.
     - idle_busy (one 100,000-byte job with the MAC stalled until the ring is full, then
       resumed)
     - fixed
   * - S2
     - After a core reset, a line read before the reset returns after a fresh credit of
       the same ring index. The awaited map checks only the ring index and takes it as new
       data.
     - high
     - After ``rst_n`` the requester offers no descriptor until every earlier read has
       returned or been cancelled (Interface, Lines and credits).
     - core_reset
     - fixed
   * - S3
     - A slot whose job still drains takes a second job and then a third, and the third
       job's header overwrites the first job's template while its segments still read it.
     - high
     - Intake waits for a slot whose next template is free, and the combine frees a
       template only after the job's last segment has read it.
     - short_jobs (24 jobs with the MAC stalled, so that slots and templates are reused
       while earlier jobs drain)
     - fixed
   * - S4
     - A core reset in mid-frame leaves the MAC with a frame that has no ``tx_tlast``,
       and the first frame after the reset joins it.
     - high
     - The MAC transmit FIFO sees ``rst_n`` and discards a frame without ``tx_tlast``
       (Interface, Frames).
     - core_reset, with a MAC model that follows the rule
     - fixed

Changes after the first netlists
--------------------------------

The plan's budgets were worked again with the synthesised and placed netlists (runs 01 to
05). Each row is a case that the plan, as first written, fails.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 17 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Status
   * - N1
     - The combine has 8,559 um2 of cells after scan replacement and 936 um2 of macros.
       At 52% it needs 18,260 um2 of core, which a 55 um band gives only at 355 um of
       width, wider than the 243 um die. The top's own logic (about 6,900 um2, 70% of it
       west of the combine by data flow) does not fit two band parts of 49.5 x 55 um.
     - high
     - The band is 138.24 um tall and the slices are flattened to fill the die width, so
       the die is about 289 um square, the combine keeps 52% and each band part is about
       68 um wide. Channels stay at 8 um.
     - run 05 (placement of every level) and the top global route
     - fixed in the floorplan scripts
   * - N2
     - The combine's 14,125 flops and the top's 14,642 do not fit 8 and 24 chains of at
       most 400 flops.
     - medium
     - 38 chains in the combine and 40 plus 1 at the top, 111 scan ports at the top.
     - scan stitching and the scan shift simulation (``scripts/scan_shift_sim.py``)
     - fixed in the package, stitching planned
   * - N3
     - The plan's latency of 20 cycles left out the slice's port register, and the slice
       read of a segment's first line sits in the path after completion. Pipelining the
       job lookup for placement added one more cycle.
     - medium
     - None beyond the budget: the path is 24 cycles, exactly the limit, and any further
       stage on the line path breaks it. Every testbench run holds each segment to 24.
     - every bench run (``latency_cycles``)
     - met, no margin
   * - N4
     - The total is about 154,600 synthesised cells against the requirement's 111,000.
       ``SUM_ENTRIES`` at 16, the setting nearest 111,000, loses the stream-rate goal.
     - low
     - ``SUM_ENTRIES`` stays 32; the flops that make the difference each serve a stated
       function (run 01).
     - runs 01 and 02
     - open: over the size estimate
   * - N5
     - Each register-file pair sends about 292 nets (64 read, 64 write, address, enables
       and clocks) down its shared pin channel to the logic below. At 6.48 um the
       channel's mouth overflowed in global route and detailed routing did not converge
       (6,745 violations after 50 minutes); at 12.96 um it stalled at about 210, all at
       the mouth. The write-mask tie cells also sat in the logic and climbed the channel.
     - high
     - Back-to-back gaps shrink to one halo (1.08 um), so the slice's pin channels are
       16.85 um (M3 and M5 at 60% in the mouth) and the combine's 9.72 um. Rows in each
       channel are cut back to a 4.32 um strip beside each pin edge, and each tie cell
       is moved beside its pin.
     - run 08 (global route: overflow outside the pins' own cells 581, then 29)
     - fixed in the macro and scan scripts
   * - N6
     - The 111 scan outputs and 112 scan inputs do not fit the 8 um centre channel on M7
       (about 100 tracks an edge), and the top's pin stage stops.
     - medium
     - Scan outputs along the north edge and scan inputs and ``scan_en`` along the south
       edge, each on the side of the centre line where its partition's chain ends.
     - the top's pin stage (run 10)
     - fixed
   * - N7
     - The top's timing-driven placement keeps its trial buffers, which join no band part and
       fill the channels and die-edge rows; the worst path left the west part twice (WNS
       -1,018 ps before repair), and repair then stalled on the 30,624 loads of
       ``scan_en``.
     - high
     - Placement without the timing-driven mode, port buffers and local gates in their
       band part, repeaters legalized into the channels before repair, and ``scan_en``
       buffered by location first.
     - run 10 (+23.4 ps, TNS 0)
     - fixed in the placement scripts
   * - N8
     - The merge's line-free queue has two entries and the segment sender holds back on it,
       but the queue never holds more than one free (Free events). The second entry and
       the hold-back never act, and a mutant on the second entry survives.
     - low
     - None in the RTL so far: the logic is small and the bound rests on an argument and a
       replay of the segment formulas (3 x 10^9 steps, depth 1 at most; 62 without the
       shared-line rule), not on a proof of the RTL.
     - mutants (29 of 30, the survivor is this one)
     - open
   * - N9
     - The combine's tree of 14,125 flops and 77 gated branches is 306 ps deep against the
       partition's 200 ps share, so the top's taps cannot be balanced within the insertion
       limit as planned, and the gates of ``g_response[N]`` miss their gating setup by
       57.6 ps because their enables come straight from ``rrN_valid``.
     - high
     - Both partitions are clocked 330 ps after their clock pin (the slice's root gets
       delay buffers), and ``rrN_valid`` leaves 150 ps to the slice and 100 ps to the hop
       so that the combine keeps the rest for the gate (Specification, Partition port
       budgets). Flat timing checks the sum.
     - run 15 (combine tree mean 335.9 ps, setup +3.1 ps after the tree, was -82.9 ps)
     - fixed in the partition scripts; flat timing pending
   * - N10
     - From a random or all-ones start the combine's assertion on its output room fires at
       time 0, before the reset pipeline reaches the combine, and the gate-level bench
       fails at every level. Every other RTL assertion and the register files' models can
       fire before reset in the same way.
     - medium
     - The testbench turns assertion checking off at time 0 and on again just before
       ``rst_n`` rises, when every partition has been in reset for several cycles. An
       assertion broken on purpose still fires at the combine's first edge out of reset.
     - the slice's gate-level runs: 18 of 18 pass from three random starts and all ones
     - fixed in the testbench
   * - N11
     - Scan chains stitched by location alone link flops behind different clock gates, whose
       arrivals differ by up to 57 ps. In the combine's first tree, 6,701 of the 6,849 scan
       inputs that took hold buffers were fed from a flop behind another gate, and 148 from
       one behind the same gate.
     - medium
     - Within each window of 32 flops along a chain, the flops of one clock branch run
       together. Links between branches fell from about 8,650 to 3,461, for 33 mm more
       chain wire.
     - run 15 (combine hold buffers 10,786 to 6,118, 7.4% to 4.3% of cell area)
     - fixed in the scan script
   * - N12
     - The final netlists of the combine and the top do not match their RTL register by
       register. Synthesis maps unpacked arrays such as ``u_header_store.written_q`` to
       flip-flops without names, and at the top it merges registers that the RTL keeps
       apart, such as the per-slice ``slice_reset_n`` bits. In the combine 61 netlist and
       147 RTL registers have no partner and 1,528 registers cannot be matched; at the top
       79 and 127, and 14,456 of 15,242 registers, since most sit under the resets.
     - medium
     - Synthesis maps the register arrays to flip-flops before its generic pass, as
       sign-off's reader does, splits every flop to single bits and keeps it until it is
       named, so that neither ``wreduce`` nor ``opt_merge`` joins copies. Registers
       without a reset start at 0 in synthesis, as in the comparison. The match then
       proves every register on the synthesised netlists: combine 14,223 of 14,223, top
       15,353 of 15,353, slice 2,621 of 2,621. The kept copies cost 42 flip-flops at the
       top and 28 in the combine. The final netlists are checked when the levels are
       rebuilt.
     - run 20 (sign-off ``rtl`` on the synthesised netlists)
     - open
   * - N13
     - A slice mutant that takes the reset off the rotator's ``coarse_valid`` survives the
       slice's own bench.
     - low
     - None: with ``rst_n`` low at two or more edges, the first clears ``fetched_valid`` and
       the second ``coarse_valid``, and the interface asks for a reset of at least eight
       cycles. A one-cycle reset would expose it. The slice's bench checks its ports
       (a response exactly four edges after each request and never otherwise), which
       catches the two other survivors of run 14.
     - slice mutants 30 of 30, 19 of 20 in control
     - open (unobservable within the interface)
   * - N14
     - The combine does not route on M2 to M5 at its outline: 64.0% final utilization
       (52.4% at the floorplan), 71% and 72% of M2 and M3 used at global route, 5,170
       router markers after four detailed iterations, 25 GB for the router.
     - high
     - The global-route stage now repairs hold before setup, which took the combine's
       setup at global route from -130.8 ps to +1.0 ps. Overflow is horizontal (M2 and
       M4) in a column east of the four template stores, which stand in one row across
       54 um of the core and block M1 to M4, so east-west wires at their height detour
       round them. Raising the M2 and M3 adjustment raised M2 usage (71.3% to 75.6%) and
       was dropped. The detailed route now runs twenty iterations. Global-route probes on
       copies (run 25): the placed combine routes with 21 overflow and the tree stage
       takes it to 1,828; its 6,315 hold buffers add 81,077 um of guides, the clock
       35,155 um more and the scan links and repairs 94,104 um. Stores in the west corners
       (2,270) or along the south edge (4,091), a 512-flop clock-branch window (7,209) and
       scan order by clock arrival (more hold buffers) were worse. The tree spreads
       76.7 ps at SS, the gated branches' means 195 to 231 ps at FF: balancing them is
       the next candidate. The route's 527 markers could not be repaired by ECO: routing
       half the signal nets again took it to 103,152 violations and the router stopped
       (DRT-0206), so the ECO stage now leaves a route standing when more than a quarter
       of the nets would be routed again (run 26). The combine needs a new route. The tree stage now balances the gated branches (skew 76.7 to 65.8 ps at SS, 5,946
       hold buffers against 6,315), but global route still overflows 1,803 (run 27): 417
       over the pin channel between the third and fourth store and 721 over the fourth
       store. Emptying the channels by soft blockages raised it to 2,175, so the two
       stores' pin escapes fill the 9.7 um channel. The two pairs now stand one above the
       other at the west edge with a 13 um corridor between them, facing the middle of the
       template write pins: 885 overflow, about 40 of it at the stores (run 28). The rest
       lies in a column 60 to 110 um from the west edge, where each output bit's four
       slice bits meet from the north and south edges and turn east on M2 and M4. Half
       the hold buffers moved it by 71 and 46 only. After the global-route repairs setup
       is -10.8 ps and hold +9.7 ps at FF; not yet routed in detail. Synthesis joins a
       west and an east slice in each of a bit's pick gates. Kept apart in modules of their
       own, the two sides cleared the column, but the picks of the bits that enter above and
       below the template files then crowded the files' rows (995 to 2,684 overflow, setup
       82 to 144 ps worse at global route, run 29), so the merge stays flat until the files
       leave the read bits' columns.
     - runs 16, 24, 25, 26, 27, 28, 29
     - open
   * - N15
     - The specification gives the combine's root gate the terms of a slice gate, which
       include each slice's own ``pc_valid`` and ``rr_valid``; the clock controller leaves
       those two out of ``combine_enable``.
     - low
     - None in the RTL. Pieces and responses answer lines and requests of an open job,
       which keep ``work_open`` set. The clock controller now asserts on every bench run
       that a slice's ``pc_valid`` or ``rr_valid``, set in a cycle or the one before,
       finds that slice gate's registered terms set, and the combine's gate holds all of
       those terms, so the combine's clock runs whenever such a piece or response
       arrives. This is a bench assertion, not a proof.
     - reading of the clock controller against the specification; bench assertions
       (9 of 9 runs pass)
     - closed (bench assertion)
   * - N16
     - The partitions' ECO stopped in its detailed route with DRT-1231 (no access point)
       on an untouched flop's scan-enable pin beside new hold buffers. ``pin_access``
       found an access point for every pin, and a second detailed route in the same
       session after the stop started from 760 violations and ended with 762.
     - medium
     - The ECO also routes again the nets of every cell within about 2 um of a changed
       cell; the slice's ECO then routed to 0 markers. One ECO round leaves 30 slew pins
       on 11 of the 4,183 rerouted nets, none of them over the limit before the ECO, and
       a second full round did not clear them (27 left, hold -1.3 ps). The stage now
       ends with a slew round alone: drivers of the nets still over the limit take their
       fastest flavour of the same footprint, and the nets still over after that are
       split by a buffer and routed again with their new neighbours only. The slice then
       has 0 slew pins and 0 router markers, setup +11.2 ps and hold +11.6 ps.
     - runs 22, 25
     - closed on the slice (run 25, SIGNOFF PASS); the combine's ECO not yet run with it
   * - N17
     - A partition output reaching a root gate's enable has about 157 ps for the top's
       wires and logic (176 ps if the combine met its 250 ps output budget), against
       242 ps from the port budgets alone, since the gate's own delay to the partition
       pin and its 40 to 77 ps setup come out of the cycle. The enables miss by -449 to
       -509 ps at the top's global route.
     - high
     - The top's constraints cut the setup paths from the partition outputs to the
       gates' enables. The clock controller asserts, on every bench run, that whenever
       such an output is set in a cycle or the cycle before, the same gate's hold is set,
       so the enable settles at 1 through a timed path. The east gate needed the
       combine's ``busy`` among its terms for that (an RTL change after freeze, with run
       23 as its reason). The paths from the band registers to the enables then missed
       by -189.3 to -294.9 ps after repair (11 endpoints), since those registers are
       clocked 416 to 453 ps after the gates to match the partitions' internal latency
       (run 26). Early copies of the 27 terms were kept out of the RTL, because 9 of them
       start at input ports or combine outputs, where a capture about 420 ps early leaves
       no budget (run 27). Each gate's enable is now a hold register in the clock
       controller, on the ungated branch (one for each slice gate, and one each for the
       combine, west and east gates), or'ed with the partition outputs among its terms.
       A hold loads, a cycle ahead, the next values of its gate's terms: a register's D
       input, or'ed with the register's output where the register sits behind a root
       gate. The band registers no longer reach the enables, and the input ports and
       partition outputs reach the holds at their usual capture time. A second assertion
       checks that each gate's terms in a cycle find its hold set. The top's tree and
       route have not been run with the holds yet.
     - runs 23, 26, 27, 29; bench with the assertions (11 of 11 pass), without the line
       input register's next value in the holds (3 of 11 fail), and without ``busy`` in
       the east hold (10 of 11 fail); open-clock bench (11 of 11 pass, and a stray line
       fails ``idle_busy`` without the line input register's next value); top mutants 29
       of 30, 19 of 20 in control (survivor 101 holds the east gate open, which no port
       shows)
     - open (the top's timing is not yet rerun with the holds)
