Run 35: the top routed with the reset mends
===========================================

The top was taken on from run 34's third global route (the fence rule of commit 4f26547
and the long clock leaves of commit 0e5d339), on the partitions of run 34, whose
databases, views and abstracts were compared byte for byte with those the global route
was made on. The checkout was at commit 831c4ef, whose flow and RTL are those of
0e5d339.

Detailed route
--------------

The route stage (eight threads) ran from the global route of 751 overflow:

.. code-block:: text

   5_route.log  Number of violations = 23219, 2982, 2244, 42, 3, 3, 0   (iterations 0 to 6)
   5_route.log  Total wire length = 838587 um
   5_route.log  tap spread at SS: 15.3 ps (gate clock pins, 127.2..142.5)
   5_route.log  tap spread at FF: 7.2 ps (gate clock pins, 94.7..101.9)
   5_route.log  Extracted, func SS: setup WNS -259.8 TNS -1151.6, hold WNS -33.9 TNS -10119.7
   5_route.log  Extracted, func FF: setup WNS 17.8 TNS 0.0, hold WNS -58.3 TNS -34835.1
   5_route.log  hold buffers: 7.8% of cell area
   5_route.log  routing run time 3086 s

The detailed route ends with no router marker. The tap spread on the extracted route is 15.3 ps at SS and 7.2 ps at FF (21.2 and
20.9 ps on run 31's route). Setup still misses by 259.8 ps on the two long wires that
the global route showed (the reset into ``u_slice3``, and ``ob_valid`` into the STATUS
read).

ECO
---

Read on the routed database with its SPEF, the ECO stage found 373 slew and one load
violation, split 108 long wires, and then repaired:

.. code-block:: text

   5_eco.log  Routed, func SS: setup WNS -259.8 TNS -1220.1, hold WNS -29.7 TNS -6050.4
   5_eco.log  Routed, func FF: setup WNS 17.8 TNS 0.0, hold WNS -50.3 TNS -30095.9
   5_eco.log  Long wires split: 108
   5_eco.log  repair_design: 455 cells resized, 130 buffers, 530 nets repaired
   5_eco.log  repair_timing: WNS -107.276 (u_intake.jf_hdr_len[2]) to -49.866 (u_clock_control.slice_hold[2])
   5_eco.log  Hold buffers: 7.82% of cell area, room for 119 more, 1490 endpoints miss hold
   5_eco.log  Hold repair left out: the tree's skew must close these misses first
   5_eco.log  ECO: 238 cells added, 13735 nets rerouted

The long-wire split closed both long wires on the stage's estimate: after it and the
slew repair, the worst setup path was -107.3 ps at ``u_intake``, and the setup repair
left -49.9 ps at the root gates' hold registers. Hold was left as routed: 1,490 endpoints
miss it and the hold buffers may grow by only 119 (8% of cell area is the limit).

The stage's detailed route stopped with DRT-1231 in three attempts, each at a pin of a
different register, each after the pin-access step had found access points for every
pin class (``#stdCellPinNoAp = 0``):

.. code-block:: text

   5_eco_attempt1.log  Pin u_header_stage.g_entry\[1\].stored\[176\]$_DFF_P_/SE does not have access point
   5_eco_attempt2.log  Pin u_output_stage.g_entry\[5\].stored\[151\]$_DFF_P_/SE does not have access point
   5_eco_attempt3.log  Pin u_lookup.matched_data\[192\]$_DFF_P_/D does not have access point

The first lies at (54.6, 147.4) um in the west part, the second at (235.2, 110.4) um in
the east part; run 32's ECO stopped three times in ``u_header_stage.g_entry[1]`` too.
Why the router found no access there was not read. Routing the named cell's nets again
moved the stop to another register each time, so from the fourth attempt on the stage
routes every net but the H-tree's own again from new global routes (this run's flow
commit). The fourth attempt did so and ended clean:

.. code-block:: text

   5_eco.log  ECO: 3 attempts stopped with DRT-1231; every net but the H-tree's is routed again
   5_eco.log  ECO: 238 cells added, 64052 nets rerouted
   5_eco.log  Number of violations = ... 25, 6, 6, 0
   5_eco.log  router violations after the ECO: 0
   5_eco.log  Extracted: 540 slew and 9 load violations
   5_eco.log  Extracted, func SS: setup WNS -288.6 TNS -3691.8, hold WNS -55.4 TNS -19337.2
   5_eco.log  Extracted, func FF: setup WNS -73.0 TNS -165.6, hold WNS -104.5 TNS -50760.6
   5_eco.log  u_planner.root_data[397]$_DFF_P_/SI  1104.1 1392.7 -288.6 (VIOLATED)
   5_eco.log  u_clock_control.slice_hold[2]$_DFF_P_/D  1358.3 1602.8 -244.5 (VIOLATED)
   5_eco.log  tx_tvalid$_SDFF_PN0_/D  537.2  432.7 -104.5 (VIOLATED)   (hold, FF)
   5_eco.log  u_line_port.line_data[438]$_DFF_P_/D  421.4  344.0  -77.4 (VIOLATED)   (hold, FF)
   5_eco.log  ECO run time 4207 s

The new route is worse than the one it replaced, in every figure but the two long
wires: 905,881 um of wire against 838,587, 540 slew pins against 373, setup -288.6 ps
against -259.8 at SS and -73.0 against +17.8 at FF, hold -104.5 ps against -58.3 at FF.
The worst setup now ends at scan inputs of the planner's and the east branch's
registers (their scan links routed anew), then at the slice gates' hold registers (-244.5 ps),
whose next state the ECO's estimate had put at -49.9 ps. The ECO's repair was made on
the old wires' parasitics and its result was routed from scratch, so nothing repaired
the new wires. Hold misses at ``tx_tvalid`` from ``tx_tready`` and at the line port's
registers, as in run 32.

Four-state check
----------------

``make check-targets`` on the final databases found the four-state run unable to start:
Icarus rejected the assertion that run 34 added to ``txg_apb_bridge`` (``$past`` and
``$stable`` are not defined there), so ``control_outputs_known`` reported CANNOT RUN. The
assertion now stands inside the same ``ifndef __ICARUS__`` guard as the root gates'
assertions in ``txg_clock_control``; nothing else in the RTL changed, and Verilator, slang
and Yosys read the same text as before. The four-state run then passes: 0 unknown samples
in 673 clk and 56 pclk samples. CI does not run this check, which is why the fault was
not seen on the commit that made it.

Final views, scan and flat timing
---------------------------------

``make final-txg_top scan-sim-txg_top`` wrote the GDS, netlist, SPEF and the three
Liberty views from the ECO's database; the scan shift simulation passes all 111 chains
through the top's ports on every level's final netlist. ``make check-targets``:

.. code-block:: text

   tap_spread 15.3 ps at SS (FF 7.2 and SS 15.3, extracted) against <= 20 ps PASS
   clock_skew 268.7 ps at SS (FF 219.2, SS 268.7) against <= 100 ps MISS
   clock_insertion 712.7 ps at SS against <= 595 ps MISS
   hold_buffer_share_txg_top 7.82% of cell area against < 8% PASS
   slvt_share_txg_top 11.0% of cells against <= 32% PASS
   idle_power_share 2.5% of full load (3.600 of 142.048 mW) against <= 15% PASS
   segment_latency 24 cycles against <= 24 cycles PASS
   flat_setup_func_SS WNS -288.6 ps TNS -6437.6 ps against WNS >= 0 ps MISS
   flat_hold_func_FF WNS -97.6 ps TNS -119423.8 ps against WNS >= 0 ps MISS
   flat_setup_func_FF WNS -73.0 ps TNS -165.6 ps against WNS >= 0 ps MISS
   flat_hold_shift_FF WNS -73.7 ps TNS -11579.1 ps against WNS >= 0 ps MISS

The four-state check (CANNOT RUN in this pass) is described above; it passes on the
guarded RTL.

Sign-off run
------------

``signoff run -j 3 signoff/txg_top.toml`` (signoff 1.6d, 1 h 55 min, with CI and the
target checks beside it for part of the run) ended:

.. code-block:: text

   SIGNOFF FAIL txg_top (not signed off): 21 passed; failed: macros, routing, lvs, slack, levels;
     open: ir, clocks, electrical, record
   PASS  rtl        6 of 6       PASS  drc    3 of 3      PASS  gatesim  24 of 24
   PASS  bench     16 of 16      PASS  mutants 2 of 2 (survivors 14 and 100, as in run 34)
   FAIL  slack     setup -288.6 ps (SS), hold -105.5 ps (FF), output setup -2.5 ps at scan_out[36]
   FAIL  routing   30 Metal_Spacing markers on M6 and 24 on M7, beside the H-tree bars
   FAIL  lvs       nothing fails under the pending row of run 32's four shorts: remove the row
   FAIL  macros    nothing fails under the pending row of run 32's slice LEF: remove the row
   FAIL  levels    txg_slice: report.json says PASS, but changed since: rtl/top/txg_apb_bridge.sv;
                   txg_combine: no run of its own has judged this GDS

The register match against the RTL now passes on the top's final netlist, DRC passes,
LVS finds no short and the macros check no difference from the final abstracts: the
top built on full-outline abstracts has none of run 32's layout faults. The two rows of
the pending list that described them were removed before the run ended, which is why
the run lists lvs and macros as failed. The slice's level entry fails because the
four-state guard in ``txg_apb_bridge`` was committed while the run went on, after the
slice's own sign-off run; the slice's run was started again on the guarded RTL. The
combine's own run could not be completed beside the top's route (stopped by the memory
guard), so no run of its own has judged its rebuilt GDS.

What is open
------------

The top with the reset mends is routed, through its ECO and signed off as far as the
checks above; it is not signed off. Its timing after the ECO's full reroute is worse than
the detailed route it replaced (setup -288.6 against -259.8 ps, hold -105.5 against
-58.3 ps), and the clock of ``tx_tvalid`` is late again (712.7 ps at SS). The ECO stage
should keep the better of the two databases or repair on the new wires after a full
reroute; neither was tried. Why the router found no access point at three registers'
pins was not read.

The slice's sign-off run on the guarded RTL (``signoff run -j 3 signoff/txg_slice.toml``,
started after the top's ended) ends in SIGNOFF PASS: 28 passed, setup +11.4 ps, hold
+11.5 ps, 197,420 um of wire and 84.5 mW, as in run 34. A later top run finds the slice's
level entry current.
