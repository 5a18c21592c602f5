Run 26: the combine's ECO, the H-tree's fence edges, the top to global route
==========================================================================

The build folder of run 25 survived. The combine's ECO was started again from
``5_route.odb`` with ``make -k final-txg_combine`` at the commit of run 25 (2cef789).
While it ran, the top's tree, repair and global route were run on a copy of the top's
scanned database, in a folder of its own, against stand-in views of the combine written
from its routed database (``5_route.odb`` and ``5_route.spef``, one session a corner, with
the flow's own ``timing_model.tcl``). Those stand-ins only served this probe; the flow's
rules take the combine's final views.

Combine: the ECO that rerouted half the block
---------------------------------------------

The ECO read the route as in run 25 (setup -73.3 ps, TNS -3,035.1 ps at SS, hold -0.2 ps
at FF, 301 slew pins, 210 nets in the router's markers), repaired it on the extracted
wires and added 1,463 cells, 1,199 of them hold buffers for the 1,167 endpoints under the
12 ps margin. The cells beside the new ones brought 27,960 neighbour nets, and 31,378 nets
were routed again, 51% of the combine's 61,499 signal nets. The incremental global route
sees the tracks of every wire that stays as free, and the detailed route landed on them:

.. code-block:: text

   5_eco.log  iteration 0  103,152 violations     (the full route's first: 54,137)
              iteration 1   17,853
              iteration 2   12,460
              iteration 3    5,622 at 100%, then
   Error: net18246 1 pin not visited #guides = 284
   [ERROR DRT-0206] checkConnectivity error.

``net18246`` is driven by ``wire18247``, a BUFx16f that the repair put on a long net.
The route it would have replaced had 527 markers. The ECO stage now counts the nets it
would route again before it destroys any wire; above a quarter of the block's signal nets
the routed database stands as it is, with its misses, and the block needs a new route
rather than an ECO. The slice's ECO of run 25 routed 4,183 of its 20,993 signal nets (20%)
again and stays under the limit; it was run again with the new stage and repeated run 25
(204 cells added, 4,183 nets rerouted). On the combine:

.. code-block:: text

   5_eco.log  ECO: 31378 nets to route again, over a quarter of 62962 signal nets; the
              routed database stands as it is
   5_eco.log  ECO run time 148 s

The combine's final database, GDS and views are therefore those of its detailed route of
run 25 (527 router markers, setup -73.3 ps at SS, 301 slew pins, hold -0.2 ps at FF).
The finish stage took 105 s, each view about a minute.

Combine sign-off
----------------

``make -k signoff-txg_combine`` (scan shift simulation, then ``signoff run -j 4``, 2,229 s
beside the top's tree and repair stages; the memory left fell to 25 of 47 GB):

.. code-block:: text

   SIGNOFF FAIL txg_combine (not signed off): 20 passed; failed: rtl, slack, clocks,
     record; open: routing, drc, lvs, electrical
   slack     setup/func/SS -73.3 ps (76 endpoints), output_setup/func/SS -9.2 ps at ob_valid,
             hold/func/FF and hold/shift/FF -0.2 ps (1 endpoint)
   clocks    slew/func/TT 111.41 ps against 60 on 13 register clock pins
   routing   542 markers: 289 shorts, 137 end-of-line keep-out, 61 spacing,
             29 end-of-line spacing, 23 cut spacing, 3 cut shorts
   drc       M4.S.1 12, M4.AUX.3 8, M4.S.2 8, V4.S.1-2-3 1
   lvs       11 shorts
   electrical slew 298 pins at SS (worst 578.7 ps at _69060_/B1), 212 at TT and FF
   rtl       nothing fails under the pending row txg_combine:rtl:registers: remove the row
   clocks    nothing fails under the pending row ...port_skew/func/SS/clk: remove the row
   record    setup_slack_ns: -0.073323, recorded as -0.21549
   figures   placed cells 62,197, cell area 10,478.6 um2, utilization 63.5%, power 60.3 mW,
             IR drop 0.63%, clock skew 84.4 ps, port skew 39.4 ps

The register match against the RTL now passes on the combine (the netlist that keeps the
RTL's names, run 20), and so does its port-register skew (39.4 ps against 44.45 ps); both
pending rows went. The pending list now carries the new figures and two new rows (the
output ``ob_valid`` and the one hold endpoint). Against run 16's sign-off the misses
shrank: setup -215.5 to -73.3 ps, shorts 268 to 11, beyond-stock DRC markers 275 to 29,
clock slew 121.6 to 111.4 ps; the slew pins did not (295 then, 298 now at SS). The run was
repeated with ``--record`` on the new pending list, so that the figures in
``runs/signoff.csv`` are this run's (2,230 s, beside the top's global route):

.. code-block:: text

   signoff run -j 4 signoff/txg_combine.toml --record
   SIGNOFF OPEN txg_combine (not signed off): 21 passed; open: routing, drc, lvs, slack,
     clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every miss of the combine now stands in the pending list with its figure.

H-tree: a bar end on the east band's edge
-----------------------------------------

The first tree on the new placement put its taps 89.9 ps apart at SS (90.2 ps at FF) on
placement estimates, against 30.0 ps in run 23, and the legalization after the tree
added 29% to the placement's wire length:

.. code-block:: text

   4_htree.log  total displacement 283612.0 u   max displacement 105.1 u   delta HPWL 29 %
   tap spread at SS: 89.9 ps (gate clock pins, 236.8..326.6)

Slice 1's clock pin stands at x = 217.34 um, 0.50 um inside the east band part
(x >= 216.84 um), and the east bar end is drawn under it. Its BUFx16f (1.19 um wide)
crossed the band's edge, so it fitted neither the band's rows nor the rows outside them,
and the legaliser moved it from (217.3, 143.6) to (242.8, 89.4). The east leg then ran
from there, and slice 1's and the combine's gates landed 90 ps after slices 0 and 2.
Moved 0.8 um into the band on a copy of the legalised database, the same cell stayed where
it was put (displacement 0). The tree stage now moves a new cell whose box crosses a band
part's edge to the side that holds its centre, a site clear of the edge, before it is
legalised.

.. list-table::
   :header-rows: 1

   * - Figure, top tree stage (placement estimates unless named)
     - Before
     - With the fence-edge rule
   * - legalization after the tree: max displacement, HPWL change
     - 105.1 um, +29%
     - 105.1 um, 0%
   * - tap spread SS / FF
     - 89.9 / 90.2 ps
     - 12.9 / 8.3 ps
   * - setup WNS / TNS, func SS
     - -573.3 / -17,171.5 ps
     - -531.7 / -9,133.9 ps
   * - hold WNS / TNS, func SS
     - -143.5 / -69,771.1 ps
     - -103.7 / -44,378.2 ps
   * - hold WNS / TNS, func FF
     - -118.0 / -219,148.5 ps
     - -114.7 / -59,926.8 ps
   * - stage run time
     - 1,771 s
     - 1,247 s

The largest move stayed at 105.1 um; which cell made it was not looked up. The
placement's wire length no longer changes.

Repair and global route on the stand-in views
---------------------------------------------

.. code-block:: text

   4_repair.log   After repair, func SS: setup WNS -294.9 TNS -1700.8, hold WNS -67.0 TNS -11349.4
   4_repair.log   After repair, func FF: setup WNS 53.7 TNS 0.0, hold WNS -96.3 TNS -34484.3
   4_repair.log   hold buffers: 7.7% of cell area (10,897 inserted; RSZ-0064 at its limit)
   4_repair.log   SLVT: 12.0% of 62316 cells
   5_1_groute.log GRT-0096  M2 145  M3 4  M4 275  M5 8  M6 2802  M7 390   total 3624
   5_1_groute.log Global route, func SS: setup WNS -397.2 TNS -61503.8, hold WNS -81.0 TNS -3907.0
   5_1_groute.log Global route, func FF: setup WNS 6.0 TNS 0.0, hold WNS -104.4 TNS -44405.7
   htree_taps.rpt tap spread at SS: 17.5 ps (gate clock pins, 133.5..151.0)
   htree_taps.rpt tap spread at FF: 8.1 ps (gate clock pins, 96.9..105.0)
   5_1_groute.log global routing run time 2436 s

On the global routes the taps are 17.5 ps apart at SS and 8.1 ps at FF, within the
specification's 20 ps, against 30.0 and 27.2 ps in run 23; overflow fell from 6,408 to
3,624, most of it still on M6. The router again dropped the width rule on the root's T and
both legs (GRT-0273).

The flow's own stages (``make -k global-route-txg_top``, on the combine's final views,
which are its routed database's) repeated these figures exactly: the tree stage 1,178 s,
the global route 2,361 s. The project's tap-spread script passes on that report, and its
pending row went:

.. code-block:: text

   make target-tap-spread
   tap_spread 17.5 ps at SS (FF 8.1 and SS 17.5, global routes) against <= 20 ps PASS

The tap spread is judged on global routes; the top has not been routed in detail with this
tree.

Band registers at the root gates' enables (design review N17)
-------------------------------------------------------------

With the partition outputs cut (run 25), the enables' worst paths start at band
registers. Read on the tree stage's database (placement estimates, SS): the east gate's
enable from ``tx_tvalid`` misses by -532.3 ps and the west gate's from
``u_branch_east.bc_valid[1]`` by -301.2 ps. The launching registers are clocked at 617.3
and 653.6 ps, 416 to 453 ps after the gates' own clock pins (201.0 ps at SS on estimates),
because the band parts' registers are held back to the partitions' internal latency
(331.2 ps at SS after their tap). Less 27 ps of uncertainty and the gate's 77 ps of setup
(139 ps at the east gate's slow enable), that leaves about 380 ps of the 889 ps cycle for
the register's clock-to-output, the band's wires across the die and the logic; the east gate's
path also crossed 200 um of wire behind a NAND2x1 at 606 ps of slew before repair. After
repair the enables are the only setup misses left at the tree stage (11 endpoints, -189.3
to -294.9 ps); at global route the broadcast registers ``u_branch_west.bc_data`` follow
(-397.2 ps). A gate's enable cannot be met while its terms come from registers clocked a
partition's latency after it: the terms need registers clocked near the root and computed
a cycle ahead, or a shorter common latency. That is a change of the clock controller and
its callers, and it is not made in this run.

Checks
------

CI (``.ci/run`` on a clean clone with an empty home) passed on 38cd677. A sign-off run of
the slice at this commit, with ``--record``, was stopped by this run's memory watchdog at
03:56 after 12 checks had passed (the memory left fell to 3 of 47 GB with nothing else
running; run 25's peak left 7 GB), and was started again at two jobs (2,000 s or so; the
memory left fell to 7 GB):

.. code-block:: text

   signoff run -j 2 signoff/txg_slice.toml --record
   SIGNOFF PASS txg_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record
   setup_slack_ns=0.011437 hold_slack_ns=0.011536 power_mw=84.488 cell_area_um2=2723.3
   mutants: survivor 97 (control), rtl/slice/txg_slice_rotate.sv:31 (N13)

The slice is signed off at this commit with the ECO stage's reroute limit, with the figures
of run 25; ``runs/signoff.csv`` now holds them.

The top's detailed route (``make -k route-txg_top``, eight threads) was started from this
run's global route after the sign-off runs, alone on the machine. Its first two
iterations ended with 25,281 and 3,553 violations (run 18's: 27,732 and 3,566) at about
22 GB; the route was still running
when this record was written, and its result, the top's ECO, final views, sign-off run and
flat timing are for the next run. CI passed again on d92bd93.
