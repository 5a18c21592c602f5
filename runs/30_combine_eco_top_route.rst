Run 30: the combine's ECO on its own nets, the top routed with the registered holds
=====================================================================================

From commit 6279e05 on the build folder of run 29. The ECO stage changed in this run
(commit 950ad3f); both partitions' ECO stages were run again with it on copies of their
build folders, and the top's stages were run with the partitions' ECO checkpoints held
(``make -o``), since their content does not change.

The combine's ECO on the run 29 route
-------------------------------------

Run 29 left the combine's detailed route standing (25 markers, setup -98.1 ps, hold -13.2 ps
at SS at the rr3_data ports, 306 slew pins at sign-off), since its ECO would have routed
33,027 of its 63,389 signal nets again: 2,033 hold buffers at the 10 ps hold goal, and the
27,823 nets of the cells beside every changed cell. Three changes were tried on the routed
database of run 29, each from ``5_route.odb`` with eight threads:

- A hold goal of 6 ps on the combine (the slice keeps 10): 604 endpoints and 717 hold
  buffers instead of 1,871 and 2,033. Setup was repaired 10 ps past zero on the estimate
  (-91.4 to +10.7 ps, 66 cells resized, 3 cloned), slew by 238 buffers and 45 wire splits.
- The changed cells' nets alone (2,645 with the marked, crossing and access nets), without
  the 14,591 of their neighbours, which put the round under the quarter limit.
- A detailed router that stops on a pin without access point (DRT-1231) ends the stage with
  exit code 3, names the pin's cell in ``5_eco_access.txt``, and the stage's make rule runs it
  again with that cell's nets routed again too (five attempts at most). A second detailed
  route in the session of a failed one is not usable (run 22).

.. code-block:: text

   5_eco.log   [INFO RSZ-0032] Inserted 717 hold buffers.
   5_eco.log   ECO: 1003 cells added, 2635 nets rerouted
   5_eco.log   [INFO DRT-0267] ... memory = 27069.68 (MB)
   5_eco.log   Completing 90% with 23351 violations.
   5_eco.log   [ERROR DRT-1231] Pin g_response\[1\].response_q\[287\]$_DFF_P_/SE does not have access point

The first detailed iteration stood at 23,351 markers at nine tenths, against the route's 25,
and the router stopped there on an untouched flop. The retry worked as meant: the next
attempt routed that flop's nets again and passed the point. Since the global router skips
every net that has wires, the first attempt's 2,635 nets had been routed globally on an
otherwise empty grid, so their guides could run through grid cells that the wired nets
already fill. A second script routed every net of a copy of the edited database globally
(all 61,832 wires destroyed, the route stage's settings: 1,212 overflow against the route
stage's 885, 872,590 um) and put those guides on the ECO's 2,640 nets, whose wires the ECO
had destroyed, before its detailed route:

.. code-block:: text

   5_eco_guides.log  Total          1880532       1230812           65.45%             9 /  7 / 1212
   5_eco_guides.log  Guides written: 45984
   5_eco.log         [INFO DRT-0199]   Number of violations = 31826.
   5_eco.log         [ERROR DRT-1231] Pin u_header_store.g_slot\[1\].g_row\[0\].cache_row_q\[32\]$_DFF_P_/D does not have access point

The first iteration ended at 31,826 markers, more than on the plain guides, and the second
iteration stopped on another untouched flop. The guides were not the cause: some 2,600
nets routed again among 60,000 wires that stay in the crowded middle start the router
nearly where a new route starts (52,208 after its first iteration, 21 iterations to 25), and
the stage's eight iterations could not bring it below the 25 that it replaces. The third
attempt was stopped in its first iteration, the guide script was taken out, and the stage
routes the neighbours' nets again as before, so the combine's route stands as in run 29
(17,231 nets over a quarter of 62,073, checked on a copy of the build folder in 223 s).
The hold goal of 6 ps, the setup margin and the access retries stay in the stage. The
slice's ECO, run again on a copy of its build folder with the new stage, repeated run 25's
round (136 hold buffers, 204 cells added, 4,183 nets routed again).

The top with the registered holds
---------------------------------

The top's tree, repair and routes were built from run 29's placed and scanned top, against
the partitions' final views of run 29 (the slice's repeating run 27), each stage by its
make target.

.. code-block:: text

   4_htree.log     tap spread at SS: 12.4 ps (gate clock pins, 206.6..219.1)
   4_htree.log     tap spread at FF: 7.4 ps (gate clock pins, 172.5..179.9)
   4_htree.log     With the H-tree, func SS: setup WNS -171.8 TNS -5591.7, hold WNS -73.2 TNS -50555.4
   4_htree.log     With the H-tree, func FF: setup WNS 130.6 TNS 0.0, hold WNS -69.3 TNS -91979.1
   4_repair.log    [INFO RSZ-0032] Inserted 8646 hold buffers.
   4_repair.log    After repair, func SS: setup WNS -17.0 TNS -76.9, hold WNS -43.5 TNS -8858.7
   4_repair.log    After repair, func FF: setup WNS 158.7 TNS 0.0, hold WNS -58.5 TNS -49603.8
   4_repair.log    hold buffers: 8.1% of cell area
   5_1_groute.log  Total          4587069       1800549           39.25%             9 /  7 / 3425
   5_1_groute.log  Global route, func SS: setup WNS -652.9 TNS -63661.8, hold WNS -57.7 TNS -28228.1
   5_1_groute.log  Global route, func FF: setup WNS -201.6 TNS -602.6, hold WNS -88.1 TNS -96915.0
   5_1_groute.log  tap spread at SS: 22.3 ps (gate clock pins, 138.5..160.8)
   5_1_groute.log  clock FF: 15288 registers mean 336.8 ps (306.8..442.9), 1262 port registers 309.0..442.9, at most 106.1 ps from the mean

After the tree the worst setup endpoints were the holds' own D inputs (-77.9 to -83.5 ps:
the terms' next values, computed in the band) and ``u_gate_east``'s enable (-81.5 ps);
repair brought setup to -17.0 ps, ``u_clock_control.slice_hold[2]`` the worst. Since the
misses are on the holds' inputs, which come from the band, the holds stay in the west
part's fence rather than beside their gates in the channels, which would lengthen those
paths. Hold is the top's miss: the worst path runs
from the ``rd_seq[3]`` input, whose delay counts from ``u_branch_east.bc_data[437]``
(347.0 ps at FF), to ``u_line_port.line_seq[3]`` on the ungated tree (425.4 ps), and hold
repair stopped at its 8% buffer limit with -58.5 ps left. The SDC's reference register is
the one nearest the mean arrival at both corners at once, and the port registers spread
from 309.0 to 442.9 ps at FF, so no register is near the mean at both: sign-off, which
loads one corner at a time, chooses its own. At global route setup fell to -652.9 ps on the
broadcast (``u_branch_west.bc_data[50]``), as in run 26 (-397.2), with 3,425 overflow
(3,624 in run 26), 2,510 of it on M6.

Detailed route
--------------

``make route-txg_top`` (eight threads, 4,123 s with the report, peak about 27 GB) converged
for the first time, to no marker at all:

.. code-block:: text

   5_route.log  iterations 0-6   25166  3354  2475  58  2  2  0
   5_route.log  router markers after the last iteration: 0
   5_route.log  tap spread at SS: 20.8 ps (gate clock pins, 173.9..194.8)
   5_route.log  tap spread at FF: 21.3 ps (gate clock pins, 137.5..158.8)
   5_route.log  Extracted, func SS: setup WNS -494.3 TNS -61111.6, hold WNS -106.2 TNS -64418.2
   5_route.log  Extracted, func FF: setup WNS -78.3 TNS -195.3, hold WNS -125.7 TNS -129150.8

Run 18's route ended at 46 markers, all at the die edge on the M6 pins and straps and on
the clock pin. Those are gone with the pin plan that keeps the M6 pins off the straps (run
23) and the H-tree's triple-width rule. The taps stand 20.8 ps apart at SS on the routed tree,
against 74.9 ps in run 18, but 0.8 to 1.3 ps over the 20 ps target.

The top's ECO stage was not run on this route: it would repair hold, already at its buffer
limit, and slew, and its detailed route has not finished on any earlier route of the top;
the sign-off run on the route came first. ``5_eco.odb`` is a copy of ``5_route.odb``
made by hand, so the final views, the GDS and the sign-off run below read the detailed
route. ``make final-txg_top`` then wrote them (126 s for the GDS and views, SLVT 11.6% of
62,928 cells, hold buffers 8.1% of cell area), and ``make picture`` drew the routed top for
the README.

Flat timing and the target scripts
----------------------------------

``make check-targets`` on every level's final netlist and SPEF (the slice and combine of
run 29, this run's top):

.. code-block:: text

   flat_setup_func_SS WNS -494.3 ps TNS -63370.4 ps against WNS >= 0 ps MISS
   flat_hold_func_SS WNS -87.1 ps TNS -64109.5 ps against WNS >= 0 ps MISS
   flat_setup_func_FF WNS -78.3 ps TNS -195.3 ps against WNS >= 0 ps MISS
   flat_hold_func_FF WNS -100.7 ps TNS -217847.3 ps against WNS >= 0 ps MISS
   flat_setup_shift_SS WNS 163.9 ps TNS 0.0 ps against WNS >= 0 ps PASS
   flat_hold_shift_SS WNS -28.7 ps TNS -6973.5 ps against WNS >= 0 ps MISS
   flat_setup_shift_FF WNS 513.5 ps TNS 0.0 ps against WNS >= 0 ps PASS
   flat_hold_shift_FF WNS -40.1 ps TNS -15324.9 ps against WNS >= 0 ps MISS
   tap_spread 21.3 ps at FF (FF 21.3 and SS 20.9, extracted) against <= 20 ps MISS
   clock_skew 225.1 ps at SS (FF 191.6, SS 225.1) against <= 100 ps MISS
   clock_insertion 718.0 ps at SS against <= 595 ps MISS
   hold_buffer_share_txg_top 8.10% of cell area against < 8% MISS
   idle_power_share 2.5% of full load (3.702 of 146.120 mW) against <= 15% PASS
   control_outputs_known 0 unknown samples in 673 clk and 56 pclk samples against 0 PASS
   segment_latency 24 cycles against <= 24 cycles PASS

The other scripts passed: starting utilization 50.8% and 52.3%, channels 8.04 um, SLVT
20.6%, 11.5% and 11.6%, hold buffers 3.32% (slice) and 5.56% (combine). Flat setup is
504 ps better than in run 19 (-809.9): the root gates' enables no longer bind, and the
worst path ends at the west band part's broadcast register ``u_branch_west.bc_data[50]``.
Flat hold at FF is 36 ps better (-136.5). The top's own registers span 546.9 to 718.0 ps at
SS, the slices' macros begin at 492.9 ps, and that spread is the skew through the
hierarchy.

Sign-off run of the top
-----------------------

``make -k signoff-txg_top THREADS=3`` was started on the final views above. The machine
was shut down while the run was in its drc check (71 of 169 windows), so the run gave no
verdict and wrote no report that was kept. Its log, read while it ran, showed these checks
ended: lock, size, structure, placement, design, crossings, equiv, grid, parasitics,
corners, bench (15 of 15), power, macros, exceptions, constrained, sdc and gatesim (22 of
22) passed; electrical (7 of 15 items), clocks (11 of 17), routing (6 of 7) and rtl (7 of
9) failed; slack (20 of 30), lvs (6 of 7) and ir (0 of 2) were open. Which items failed was
not read, so the ``txg_top:`` rows of ``signoff/pending`` stay those of run 18. drc,
mutants, coverage, levels and record did not run.

What is open: the top's sign-off verdict and its pending rows on this route, the top's ECO
stage, the broadcast to the west band part (setup -494.3 ps flat), the top's hold at its
buffer limit, the tap spread (21.3 ps), and the combine's route (run 29's sign-off stands).
