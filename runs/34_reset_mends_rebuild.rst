Run 34: the reset mends, every level rebuilt on a new machine, and the top's east fence
======================================================================================

The machine had been replaced and the build folder was empty, so every level was rebuilt
from the checkout at commit 0923610, which holds two RTL mends:

* ``tx_tlast`` stayed high one edge after ``tx_tvalid`` fell when a core reset met a last
  beat stalled by the MAC. The transmit register sits behind ``u_transmit_gate``, whose
  enable was no stall only, so its synchronous reset could not act at F+4. The gate now
  also opens while the east band's reset is asserted. No other register with a
  synchronous reset sits behind a local gate.
* ``txg_apb_bridge`` loaded its response with 0 and slverr at every reset edge, also under
  a held acknowledge, while the pclk side was about to take it without a synchroniser. It
  now loads the response in reset only while the acknowledge is low, and an assertion
  checks that the response never changes under a held acknowledge.

The bench's new ``held_reset`` run fails on the RTL before the mends (``edge 4 of the core
reset with tx_tready low: tx_tvalid 0, tx_tlast 1``; with only the bridge unmended, ``ID
read under a held acknowledge at a core reset gave 00000000, slverr 1``, and the bridge's
assertion fires) and passes after them. signoff's lock, design, bench, coverage and
mutants pass on 0923610 (bench 16 of 16, stream rate 100%, latency 24 cycles), and CI
passed on it.

Partitions
----------

``make final-txg_slice`` and ``make final-txg_combine`` repeated run 33 figure for figure.
The slice's ECO ended at 0 router markers, setup +11.2 ps and hold +11.6 ps at FF (33
min). The combine's global route after repair gave setup -10.8 ps (TNS -20.9) and hold
+9.7 ps at FF, its detailed route 25 markers after 15 iterations, and its ECO left the
route standing (17,231 of 62,073 nets), with setup -98.1 ps at SS on the extracted route
(2 h 50 min in all). Both scan shift simulations pass (8 of 8 and 38 of 38 chains).

The top's first build
---------------------

The top was floorplanned and placed on the partitions' placed abstracts while the
partitions ran, and taken through its tree, repair and global route once their final
views existed. The tree and repair looked like run 33's until the repair's setup pass:

.. code-block:: text

   4_htree.log   tap spread at SS: 12.3 ps (gate clock pins, 203.1..215.5)
   4_repair.log  Enable logic placed, func SS: setup WNS -394.8 TNS -10150.6, hold WNS -87.1
   4_repair.log  0*  ... -394.834 ... tx_tvalid$_SDFF_PN0_/D
   4_repair.log  After repair, func SS: setup WNS -244.9 TNS -2556.1, hold WNS -40.3 TNS -4534.5
   4_repair.log  hold buffers: 7.8% of cell area
   5_1_groute.log  Total  4314474  2174123  50.39%  41 / 33 / 126937
   5_1_groute.log  Global route, func SS: setup WNS -472.7 TNS -27736.3, hold WNS -29.8 TNS -1775.9

The global route ended with 126,937 overflow (741 in run 33), and its detailed route was
stopped at once. The overflow lies in the east band part, in two piles at its west side
(x 220 to 260 um, y 80 to 100 and 180 to 220). The placement had put the output stage
there: the two 20 um bins at x 220 held 368 and 357 um² of cells out of 400 (the rest of
the east part at most about 210), which the later stages only filled further.

The worst setup path after repair runs from the combine's ``ob_valid`` (at 922.1 ps, out
of the combine's slow view) to ``tx_tvalid``:

.. code-block:: text

   u_combine/ob_valid (txg_combine)   636.9   922.1   pin at the combine's east edge, x 215.7 um
   wire2389, wire2388  BUFx16f        126.4  1048.5   x 217
   _58171_/Y  BUFx12f                 128.5  1177.0   x 69.3, in the west part
   wire1445, rebuffer2894             138.6  1315.6   x 145, then x 224
   _58223_ NOR2x2, _61540_ AOI21x1     59.2  1374.8
   tx_tvalid$_SDFF_PN0_/D                      1377.4  required 1132.5, slack -244.9

``_58171_`` is the synthesised buffer on ``ob_valid``. It feeds the transmit side and the
idle status in the west (``_60721_``, ``_60859_`` at x 67 to 70 um), so the fence rule of
run 31, which keeps a cell that also feeds the west side in the west part, put it there,
and the stream's valid crossed the band and back.

Fix. A shared cell whose every input comes from an east cell or from a partition pin
nearer the east part now goes east (commit 4f26547). Eight cells turn east in this
netlist and 556 stay west. With it the placement spreads the east part evenly (at most
225 um² in a 20 um bin). Which of the eight cells made the first placement pile the output
stage up was not found; the two placements differ only in them.

The top with the new fence rule
-------------------------------

From the same floorplan and the commit of the fix, in a build folder of its own (the
partitions' results linked in unchanged), the top was placed and taken to global route:

.. code-block:: text

   2_3_macros.log  Cells that also feed the west side, kept west: 556, driven from the east and placed east: 8
   4_htree.log     tap spread at SS: 12.1 ps (gate clock pins, 206.7..218.8)
   4_htree.log     With the H-tree, func SS: setup WNS -124.2 TNS -7124.0, hold WNS -55.7 TNS -40509.2
   4_repair.log    After repair, func SS: setup WNS -75.0 TNS -414.9, hold WNS -25.4 TNS -3426.9
   4_repair.log    After repair, func FF: setup WNS 106.0 TNS 0.0, hold WNS -33.8 TNS -24911.7
   5_1_groute.log  Total  4380266  1454295  33.20%  4 / 5 / 907
   5_1_groute.log  Global route, func SS: setup WNS -404.1 TNS -2140.8, hold WNS -167.9 TNS -11880.9
   5_1_groute.log  Global route, func FF: setup WNS -88.9 TNS -151.8, hold WNS -203.9 TNS -37990.4
   5_1_groute.log  tap spread at SS: 18.6 ps (gate clock pins, 112.2..130.8)
   5_1_groute.log  clock SS: 15288 registers mean 534.2 ps (494.6..752.4), 1262 port registers 497.7..752.4

After repair the top is better than run 31's (-50.2 and -41.0 ps) in hold and close in
setup, and the global route has 907 overflow (741 in run 33). The detailed route was
started from it and stopped after pin access, because two misses on the global routes
cannot be left to the ECO stage's estimates. They were read by routing the repaired
database again in a separate session with the stage's own settings:

* ``tx_tvalid``'s clock pin arrives at 752.4 ps at SS, 177 ps after any other register
  (575.9 ps, the output buffer's entries), and it is the port register that the budgets
  of ``tx_`` count on. Its hold from ``tx_tready`` misses by 203.9 ps at FF. Which net of
  the ungated tree to it takes the detour was not read.
* The worst setup path (-404.1 ps) runs from ``u_combine/ob_valid`` through ``_58171_``,
  now a BUFx3 in the east part, over the band to ``_59529_`` (INVx1, 597.6 ps with the
  wire, slew 335 ps) in the west, and through the STATUS read into
  ``u_apb_bridge.response_rdata[16]``. The east hold's next state (-301.4 ps) starts the
  same way. The fix moved the band crossing onto a net driven by a small buffer with nine
  loads; the long-wire repair ran only on placement estimates, where the wire met its slew
  limit.

Long clock leaves
-----------------

The clock net to ``tx_tvalid`` (``net2793``) runs from ``max_length2794``, a BUFx16f at
x 67.7 um in the west part, straight to the register at x 217.0 um. It reaches a register
clock pin, so the global router keeps it on the signal layers (guides on M2 62, M3 49, M4
36, M5 31, M6 17, M7 3), and with M1 to M5 blocked over the combine it went round it. The
repair stage now gives the registers of a clock leaf more than 60 um from its driver a
buffer beside them, so that the crossing is a tree net on M6 and M7; in this netlist that
is ``tx_tvalid`` alone. Repair is unchanged (setup -75.0 ps, hold -33.8 ps at FF) and the
global route from it gives:

.. code-block:: text

   4_repair.log    Long clock leaf net2793: tx_tvalid$_SDFF_PN0_ gets htree_leaf_buffer_1
   5_1_groute.log  Total  4380266  1467261  33.50%  4 / 5 / 751
   5_1_groute.log  Global route, func SS: setup WNS -266.1 TNS -1103.6, hold WNS -21.8 TNS -2178.0
   5_1_groute.log  Global route, func FF: setup WNS 3.0 TNS 0.0, hold WNS -36.7 TNS -21274.6
   5_1_groute.log  tap spread at SS: 18.1 ps (gate clock pins, 112.0..130.2)
   5_1_groute.log  clock SS: 15288 registers mean 528.3 ps (485.2..618.0), 1262 port registers 497.6..618.0
   5_1_groute.log  u_slice3/rst_n (txg_slice)  1250.2 1516.3 -266.1 (VIOLATED)
   5_1_groute.log  u_apb_bridge.response_rdata[16]$_SDFFCE_PP0P_/D  1316.9 1524.6 -207.7 (VIOLATED)
   5_1_groute.log  u_gate_combine.u_icg/ENA  933.6 1005.1 -71.5 (VIOLATED)

Hold at FF is now the best of any top global route (-36.7 ps; -69.1 in run 33, -106.9 in
run 31) and the latest register is 618.0 ps (752.4). Setup still misses on two long
wires, the reset into ``u_slice3`` and the ``ob_valid`` crossing into the STATUS read,
ahead of the root gates' enables (-71.5 ps) that run 32 left open. Neither long wire was
read further; the ECO stage splits long wires on the routed database, and whether that
closes them was not tried. The detailed route was not started.

What was left
-------------

The top was not routed in detail from any of the three global routes, so the mends are
not yet in a routed top, and its
final views, flat timing and sign-off run of run 32 stand for a layout before them. The
sign-off runs of the slice in this run were stopped three times by the memory guard while
the combine routed and the top's global route was read again (lock to crossings passed
each time); the combine's was stopped when make, after the fence change, began to rebuild
the combine from its macro stage (its checkpoints from macros to placement were put back
from the linked copies, with their contents unchanged, since the change touches only the
top). The slice and combine sign-off runs were then started again, one after the other,
with the partitions' macro checkpoints held back, and stopped again by the guard while
CI and a global route ran beside them. Before that, a slice sign-off target run without
``-o`` had rebuilt the slice from its macro stage after the fence change; its netlist and
LEF are identical to the first build's and its ECO gives the same figures.

The slice's sign-off run, at two jobs with nothing but the top's global route beside it,
then ended in SIGNOFF PASS (28 passed; setup +11.4 ps, hold +11.5 ps, 197,420 um of wire,
84.5 mW, figures equal to run 31's). The combine's sign-off run was started after it.
