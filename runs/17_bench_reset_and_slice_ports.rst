Run 17: the testbench from random power-up states, and the slice's own bench
===========================================================================

Gate-level runs from random starts
----------------------------------

In run 14 every gate-level run from the second random start and from all ones stopped at
time 0, on seed 2 at the combine's room assertion and from all ones at the merge's slot
assertion:

.. code-block:: text

   txg_segment_issue.sv:267   assert (room_q <= 6'(OUTPUT_ROOM))   [0]
   txg_merge.sv:161           assert (total <= 3'(FREE_SLOTS + 1))  [0]

Every assertion in the RTL is guarded by its partition's reset input, which comes from
the top's reset pipeline and starts deasserted from a random state, and the register
files' models check their ports with no reset at all. The RTL is frozen and its assertions
hold after reset, so the testbench now turns assertion checking off at time 0
(``$assertoff``) and on again just before ``rst_n`` rises (``$asserton``). By then the core
reset has been low for more than six ``pclk`` cycles (about 62 ``clk`` cycles), and every
partition is in reset. Verilator 5.046 takes both tasks. Icarus does not load them, but no
Icarus run reads the chip's bench (the four-state run has its own).

A scratch copy of the RTL with the room assertion inverted still fails at 107 ns from the
default, seed-2 and all-ones starts, the combine's first edge out of reset. The slice's
gate-level check then passed all 18 run groups on both netlists:

.. code-block:: text

   final/test=workload: passes from seed1, seed2, seed3, ones

The slice's own bench
---------------------

The slice's mutant draw of run 14 left three survivors: ``fetched_valid`` and
``macro_valid`` stuck at 1 in ``txg_slice``, and the rotator's ``coarse_valid`` without its
reset. The chip's bench cannot see the first two. Inside the combine, ``read_valid_q`` feeds
only the merge's assertions, which mutant runs leave out. The extra loads reload the
response register with the same line, since ``rq_rot`` and ``rq_row`` hold between requests
and the file's output holds while its read enable is low. The only other effect is a slice
clock gate that stays open. Checks on partition ports through the chip's hierarchy are
refused by sign-off's bench rules, so ``tb/txg_slice_tb.sv`` drives a slice alone and checks
its ports against the specification's slice section:

* a request captured at edge R is answered at R+4, and ``rr_valid`` is never high otherwise;
* byte j of the response is byte (j - r) mod 64 of the line;
* pieces come at E+3 with their entries, counts and head and tail sums;
* an input is taken only when ``rst_n`` was high at the edge before; resets of at least 8
  cycles with traffic through them and full-rate traffic in the first cycle after.

It fails on both stuck-at mutants (``BENCH FAIL read response without a request (edge
11)``), and on scratch bugs in the rotation, the swap, the tail mask, tail entry and tail
valid, and a lost request. The third survivor cannot be seen within the interface: with
``rst_n`` low at two or more edges, the first clears ``fetched_valid`` and the second
``coarse_valid`` in both versions (design review N13). A scratch bench with one-cycle
resets catches it.

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Before
     - After
   * - slice, all
     - 29 of 30
     - 30 of 30
   * - slice, control
     - 18 of 20
     - 19 of 20
   * - top, all and control
     - 29 of 30, 20 of 20
     - unchanged

The slice bench runs under ``[[extra_bench]]`` in the slice's sign-off configuration, and
its two runs take under 0.01 s each. Extra benches don't count at a release, so the release
bar still rests on the chip's bench.
