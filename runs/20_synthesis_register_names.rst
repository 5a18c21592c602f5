Run 20: synthesis keeps the RTL's register names
================================================

Sign-off's ``rtl`` check proves each register's next state against the RTL and pairs
registers by name. It failed at the combine and the top in runs 16 and 18:

.. code-block:: text

   txg_combine registers fail 1528 of 14077 registers' next states differ from the RTL
     147 registers of the RTL have no partner: u_header_store.written_q[15][3], ...
     61 registers of the final netlist have no partner: _70337_, _70338_, ...
   txg_top registers fail 14456 of 15242 registers' next states differ from the RTL
     127 registers of the RTL have no partner: slice_reset_n[2], slice_reset_n[1], ...
   txg_top macros fail 9 of 5054 macro inputs differ from the RTL: u_slice3/bc_valid, ...

Cause
-----

Three things in ``flow/synth/synth.tcl`` broke the pairing:

- ``synth`` turns the small register arrays (``written_q``, ``step_q``, ``patch_q``,
  ``queue_q``, ``third_entry``) into memories, folds their registers into the read ports and
  maps them back to flip-flops under generated names. Sign-off's reader maps them to
  flip-flops straight away and names them ``written_q[15][3]``.
- ``opt_merge`` joins equal flip-flops, and ``wreduce`` joins equal bits of one vector even
  where the flop carries ``keep``. The reset pipeline's per-slice copies
  (``slice_n <= {4{root_n}}``) became one flop, and one unpaired register feeds almost
  every register of the top through the resets.
- ``opt_dff`` replaced ``u_header_store.needed_q[0]``, which has no reset and only ever
  loads 1, by a constant. The comparison starts such a register at 0, so it could not pair
  the two.

Fix
---

Before ``synth`` the script now runs ``proc``, ``flatten``, ``memory_collect`` and
``memory_map``, sets ``keep`` on every flop and splits it to single bits with
``simplemap``, and gives registers without a reset a power-up value of 0. The ``keep``
attribute is removed once the flops are named, so unused flops still go.

Each level was synthesised with the old and the new script; the old script reproduced the
current netlists byte for byte. The new netlists were written to unplaced databases and
checked with ``signoff run --only rtl`` against a scratch configuration naming them:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers proved
     - Outputs
     - Macro inputs
     - Cells (old, new)
     - Flip-flops (old, new)
     - Area, um2 (old, new)
   * - slice
     - 2,621 of 2,621
     - 573 of 573
     - 1,168 of 1,168
     - 16,967, 16,917
     - 2,621, 2,621
     - 2,141.50, 2,137.76
   * - combine
     - 14,223 of 14,223
     - 651 of 651
     - 576 of 576
     - 44,902, 44,541
     - 14,125, 14,153
     - 7,426.26, 7,412.08
   * - top
     - 15,353 of 15,353
     - 614 of 614
     - 5,054 of 5,054
     - 43,529, 43,777
     - 15,296, 15,338
     - 7,109.60, 7,143.14

The final netlists keep these names through scan replacement, which keeps instance names,
but they are proved only when each level is rebuilt from the new netlist and signed off.

What the kept copies show: the frozen RTL holds some registers twice. Besides the reset
pipeline, the top's ``u_lookup.previous_index`` equals ``u_planner.first_index``,
``u_planner.first_mss`` equals ``first_room_base`` and ``u_credit_walker.credit_index[8:5]``
equals ``u_ring_map.window_word``; in the combine ``oldest_hot_q[i]`` equals
``next_hot_q[i+1]`` (32 flops). They cost about 70 flip-flops in all and are left in the
frozen RTL.
