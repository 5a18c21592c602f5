Run 31: a new machine, and the broadcast's inverters in the wrong band part
==========================================================================

The machine had been replaced and the build folder was empty, so run 30's top sign-off run,
which was in its drc check, was lost with it. From commit 71e6d59 (the flow of 950ad3f),
``make synth`` took 2 min, then ``make -k -j3 final-txg_slice final-txg_combine
place-txg_top`` rebuilt both partitions to their final views and placed the top (09:27 to
12:34; the slice's final views were written by 10:05).

The partitions repeat run 30
----------------------------

The slice repeated run 30's ECO round: 136 hold buffers, 204 cells added, 4,183 nets
routed again, 0 router markers, and after the slew round:

.. code-block:: text

   5_eco.log  Extracted after the slew round: 0 slew and 0 load violations
   5_eco.log  Extracted, functional mode: setup WNS 11.2 TNS 0.0 at SS, hold WNS 11.6 at FF (13.5 at SS)

The combine repeated run 29 line for line: 5,635 hold buffers after its tree, 885
global-route overflow and -10.8 ps after the global-route stage's repairs, 25 router markers
after its detailed route, and an ECO that leaves the route standing:

.. code-block:: text

   5_eco.log  ECO: 17231 nets to route again, over a quarter of 62073 signal nets; the routed database stands as it is
   5_eco.log  Extracted, functional mode: setup WNS -98.1 TNS -2705.6 at SS, hold WNS 1.2 at FF (12.5 at SS)

A sign-off run of the slice at two jobs, started beside the combine's detailed route, was
stopped by the memory watchdog at 10:26 with 4.4 GB left, once the router had reached 25 GB.

The top's broadcast at global route
-----------------------------------

While the combine was routed, the top's tree, repair and global-route stages were run as a
trial on copies of the placed top and the partitions' views in a scratch folder, with the
slice's final views and the combine's placement view. The stages stop on a placement view,
so the trial ran copies of the scripts with that check taken out; the combine's paths were
then left out of timing, as the stages' own notes say. The trial is a diagnosis only:

.. code-block:: text

   4_htree.log     tap spread at SS: 12.4 ps (gate clock pins, 206.6..219.1)
   4_repair.log    [INFO RSZ-0032] Inserted 10346 hold buffers.
   4_repair.log    After repair, func SS: setup WNS -77.8 TNS -413.2, hold WNS -87.9 TNS -12623.7
   5_1_groute.log  Total          4587086       1805062           39.35%             8 /  7 / 6166
   5_1_groute.log  Global route, func SS: setup WNS -691.8 TNS -91632.5, hold WNS -81.1 TNS -40325.1

As in run 30 (-652.9 ps), the worst endpoint at global route is the west branch register
of the line broadcast. Read on the trial's global routes at SS (``report_checks`` with
the cells' places):

.. code-block:: text

   u_planner.root_data[50]/QN   SDFHx2   (68.8, 81.5)  top_west   879.9
   wire2390/A                   BUFx12f  (142.5, 68.0)  -         1051.4   slew 607.5
   _56814_/A                    INVx3    (221.9, 79.9)  top_east  1532.4   slew 1083.2
   _56814_/Y                    INVx3    (221.9, 79.9)  top_east  1901.7
   wire1572/A                   BUFx16f  (138.3, 74.5)  -         1953.4
   u_branch_west.bc_data[50]/D  SDFHx1   (31.4, 79.1)   top_west  2167.7   slack -691.8

The flops have only QN, so each branch register's D takes an inverter from the root
register, and synthesis gives both branches one inverter. The fence rule put every
combinational cell in the fan-in of an east register into the east band part, this
inverter too, since it also feeds ``u_branch_east``. The west branch's data therefore runs
from the root in the west part across the band to the east part and back, about 380 um
through the channel south of the combine, where the wires run on M2 to M4 (the nets'
guides: 18 M2 and 8 M3 boxes on the first leg). The east branch's path has the same first
two legs (-533.8 ps at ``u_branch_east.bc_data[50]``), and ``bc_head_entry`` follows the
same pattern (-534.4 ps). 559 cells of the top had this form.

Fix. The fence rule in the macro stage now sends a combinational cell east only when every
load of its outputs is an east register, an east partition input, a ``tx_`` port or another
such cell; logic that also feeds the west side stays west, with the broadcast root. On the
rebuilt top the rule kept 559 cells west, and the west part holds 64.2% of its area (63.9%
before), the east part 26.4%.

The top with the new fence rule
------------------------------

``make global-route-txg_top`` rebuilt the top from its macro stage (placement 273 s, scan
112 s, tree 1,272 s, repair 511 s, global route 1,052 s), against the partitions' final
views of this run:

.. code-block:: text

   2_3_macros.log  Cells that also feed the west side, kept west: 559
   4_htree.log     tap spread at SS: 13.4 ps (gate clock pins, 205.2..218.6)
   4_htree.log     With the H-tree, func SS: setup WNS -306.7 TNS -6957.2, hold WNS -92.9 TNS -45348.0
   4_repair.log    [INFO RSZ-0032] Inserted 10970 hold buffers.
   4_repair.log    After repair, func SS: setup WNS -50.2 TNS -419.7, hold WNS -72.9 TNS -6228.6
   4_repair.log    After repair, func FF: setup WNS 135.2 TNS 0.0, hold WNS -41.0 TNS -27854.3
   4_repair.log    hold buffers: 7.8% of cell area
   5_1_groute.log  Total          4455756       1461500           32.80%             6 /  5 / 680
   5_1_groute.log  Global route, func SS: setup WNS -142.4 TNS -1595.5, hold WNS -82.0 TNS -26351.9
   5_1_groute.log  Global route, func FF: setup WNS 148.2 TNS 0.0, hold WNS -106.9 TNS -69023.5
   5_1_groute.log  tap spread at SS: 21.0 ps (gate clock pins, 113.3..134.3)
   5_1_groute.log  clock FF: 15288 registers mean 328.3 ps (289.6..418.3), 1262 port registers 289.6..418.3, at most 90.0 ps from the mean

Against run 30's global route (-652.9 ps, TNS -63,661.8 ps, 3,425 overflow) setup is
510 ps better and TNS 40 times smaller, and the overflow fell to a fifth, as expected once the west branch's wires no longer cross
the band twice (the congestion map itself was not read). The broadcast is off the list of setup
misses; the worst endpoints are now the root gates' enables (``u_gate_combine`` -142.4 ps,
``u_gate_east`` -119.3 ps, ``g_slice_gate[3]`` -74.2 ps), then the intake's divider
(-44.7 ps) and ``scan_out[35]`` (-43.2 ps). Hold misses by 106.9 ps at FF at
``u_line_port.line_data``, with the hold buffers at 7.8% of cell area, and the scan links
into the branch registers break the slew limit (``u_branch_east.bc_data[451]/SI`` at
829 ps against 320 ps), left to the ECO stage. After the tree the worst endpoint was
``u_apb_bridge.response_rdata[16]`` (-306.7 ps against -171.8 in run 30); repair took it
off the list, and whether the new rule lengthened that path was not read. The taps spread
21.0 ps at SS on the global routes (22.3 in run 30).

``make route-txg_top`` (eight threads, 3,656 s with the report, peak 27.3 GB) converged to
no marker, as in run 30:

.. code-block:: text

   5_route.log  router markers by iteration: 22776, 2974, 2227, 85, 13, 9, 9, 0
   5_route.log  router markers after the last iteration: 0
   5_route.log  tap spread at SS: 21.2 ps (gate clock pins, 129.3..150.5)
   5_route.log  tap spread at FF: 20.9 ps (gate clock pins, 97.3..118.2)
   5_route.log  Extracted, func SS: setup WNS -162.3 TNS -2302.5, hold WNS -96.0 TNS -34629.9
   5_route.log  Extracted, func FF: setup WNS 150.3 TNS 0.0, hold WNS -118.9 TNS -72659.6
   5_route.log  hold buffers: 7.8% of cell area

On the extracted detailed route the top's own setup is 332 ps better than run 30's
(-494.3 ps) and TNS 27 times smaller (-61,111.6 ps); hold is 6.8 ps better at FF (-125.7
ps). The endpoints behind these figures were not listed by the stage and were not read.

Sign-off runs, and what was not run
-----------------------------------

The top's ECO stage, its final views and GDS, flat timing across the hierarchy, the
target scripts and the top's sign-off run were not run on this route in this run. The
slice's sign-off run was made again once the combine's route had ended, at two jobs beside the top's tree stage (1,653 s), and repeated
run 29's figures:

.. code-block:: text

   SIGNOFF PASS txg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.011437 hold_slack_ns=0.011536 power_mw=84.488 cell_area_um2=2723.3

The combine's sign-off run, at two jobs beside the top's detailed route, was stopped by
the memory watchdog at 15:57 with 4.4 GB left. By then lock, size, structure, design, grid,
placement, equiv, crossings, rtl, macros, parasitics, corners, bench and power had passed,
and lvs (6 of 7 items), electrical (7 of 13) and slack (28 of 36) were open, as in run 29;
routing, drc, clocks, sdc, gatesim, ir, mutants and coverage did not run. Run 29's combine
rows and run 18's top rows in ``signoff/pending`` stand.
