Run 18: the top rebuilt, repaired, routed to GDS and signed off against the final views
========================================================================================

The top was rebuilt from the frozen RTL on the partitions' new pins, with its H-tree
balanced to the partitions' 330 ps, a repair stage of its own, routing in two checkpoints
and a finish stage that merges the partitions' GDS files. It routed nearly clean, but its
timing does not close.

Commands: ``make scan-txg_top``, ``make htree-txg_top``, ``make global-route-txg_top``
(through ``repair-txg_top``), ``make route-txg_top`` alone on the machine, then
``make signoff-txg_top``.

H-tree and band latency
-----------------------

The stage now matches the taps after the band trees are built and legalized, since in run
12 the west gate had moved 33 um from its tap into free rows and the matched taps came out
17 to 42 ps off. Each delay buffer takes the best of four sizes, and a second round takes up
what moved. The band parts' registers sat 170 ps below their taps against the partitions'
330 ps, so a chain of BUFx2 between each band tap and its tree makes up the difference.

.. code-block:: text

   tap spread at SS: 15.4 ps (gate clock pins, 184.3..199.7)
   tap spread at FF: 16.4 ps (gate clock pins, 123.8..140.2)

A partition's final view counts only when it is newer than its placement; otherwise its
placement view stands in and the paths at that partition are left out for the session
(``flow/pnr/top_views.tcl``). The tree and the repair ran before the combine's final views
existed, so the combine's paths were not repaired at the top.

Repair
------

``flow/pnr/top_repair.tcl`` repairs slew, setup and hold (with ``scan_en`` free):

.. code-block:: text

   With the H-tree, func SS: setup WNS -579.1 TNS -6458.5, hold WNS -75.5 TNS -36426.3
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 11123 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   After repair, func SS: setup WNS -186.7 TNS -810.4, hold WNS -21.9 TNS -698.8
   hold buffers: 7.9% of cell area     SLVT: 10.7% of 62307 cells

The setup that repair cannot reach is at the root gates' enables
(``g_slice_gate[3].u_gate.u_icg/ENA``, ``u_gate_east``, ``u_gate_combine``): each enable
comes from band registers or from ``u_combine/ob_valid``, about 350 ps after the gate's own
clock, which is the partitions' latency itself.

Global route
------------

In the first global route the H-tree's bar (about 320 um) was driven onto the lower layers
(M2 46 and M3 36 ohm/um against 12 on M6), and the stage came out at 306 to 370 ps against
83 ps estimated. The global step now routes the tree's inner nets on M6 and M7
(``set_routing_layers -clock M6-M7``); nets that reach register clock pins keep M2 to M7.
A region adjustment of 0.5 on M2 and M3 over both band parts came from the first trial's
markers (guides filled 72% of M2 and 78% of M3 in the west part against 9% and 14% of M6
and M7, and 70% of the markers sat there).

.. code-block:: text

   GRT-0096:  M2 460  M3 25  M4 780  M5 72  M6 8629  M7 446   total 10412
   Global route, func SS: setup WNS -843.5 TNS -87128.2, hold WNS -70.4 TNS -1159.0

Detailed route and finish
-------------------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Markers
     - 27,732
     - 3,566
     - 2,927
     - 179
     - 83
     - 76
     - 76
     - 46

57 minutes at eight threads, peak 24.6 GB (run 12's trial: 32,957 after the first
iteration, then out of memory). The 46 markers left are all at the die edge: 43 on M6
between the ``rd_`` and ``tx_`` pins and the M6 supply straps whose tracks they share, and 3
on M7 where the trunk's double-width wire meets the ``clk`` pin. Fill with all three
threshold flavours passed the placement check.

The first sign-off run stopped its netlist checks at once:

.. code-block:: text

   ERROR rtl  yosys exited with 1: .../layout/final.v:196270: ERROR: Cannot add cell
   `\htree_ungated' because a signal with the same name was already created

The H-tree stage names the ungated buffer and its output net alike; the finish stage now
renames a net named like a cell.

Routed tree
-----------

On the routed wires the taps are 74.9 ps apart at SS and 56.5 ps at FF (run 19 has the
table): every west tap lands 40 to 60 ps after its east twin, and the combine's tap, behind
two matched delay buffers, is the latest. The router reshaped the H; its trunk, bar and legs
must be drawn as fixed wires, or the taps matched again on the routed tree.

Sign-off
--------

.. code-block:: text

   PASS lock, size, placement, grid, design, equiv, bench (15/15), parasitics, corners,
        macros, coverage, exceptions, constrained, sdc, power, gatesim (22/22), mutants
   FAIL structure  unread_input: 34 (apb_enable, apb_strb[3:1], 29 apb_wdata bits)
   FAIL crossings  the shift-mode entry for rst_n matched nothing (shift is not searched)
   FAIL electrical slew 1,110 pins at SS (root_data[466]/SI 1.862 ns), capacitance 3 pins
   FAIL slack      setup/func/SS -802.5 ps (700 endpoints), TT -409.2, FF -254.1;
                   output_setup/func/SS -32.8 (scan_out[18]); hold FF -136.5 ps
   FAIL clocks     pclk without a tree (56 registers, 270 ps slew at TT), port skew 80.5 ps
                   at SS against 44.45
   FAIL lvs        2 shorts (rd_ pins on the M6 straps)
   FAIL ir         VDD 8.0%, VSS 13.8% against 1.5%
   FAIL routing    the 46 edge markers and 66 supply shorts on the rd_ and tx_ M6 pins

The crossing entry matched nothing and was taken out of the configuration. The first
complete run stopped in its netlist checks (above); the run after the finish stage's fix
was cut short before ``drc`` and ``rtl`` reported, and a third run, alone on the machine,
gave the verdict:

.. code-block:: text

   SIGNOFF FAIL txg_top (not signed off): 19 passed; failed: rtl, drc, electrical, levels;
   open: structure, routing, ir, lvs, slack, clocks
   fail port_buffers: 71 ports meet logic with no buffer or pad between: pclk, scan_in[100], ...
   fail rule/M6.W.3: 28 of 'M6 vertical width may not be an even integer multiple of its
        minimum width' ...; M7.W.3 14; M4.S.1 16; M4.AUX.3 12; M4.S.2 12; M6.S.1 12; M5.S.2 8;
        V4.S.1-2-3 6; M6.AUX.3 5
   fail registers: 14456 of 15242 registers' next states differ from the RTL ...
        127 registers of the RTL have no partner: slice_reset_n[2], slice_reset_n[1], ...
   fail txg_combine: build/signoff/txg_combine/report.json says FAIL
   figures: placed_cells=62307 cell_area_um2=10329.0 wire_length_um=1.0767e+06
            clock_latency_ns=0.644 clock_skew_ns=0.176 ir_drop_pct=13.84

The H-tree's double-width rule breaks the deck's width rules on M6 and M7, which forbid an
even multiple of the minimum width: the rule needs three times the width. The register
match fails because synthesis merged the reset pipeline's per-destination registers, which
the RTL keeps apart on purpose, and every register under those resets is then unmatched
(design review N12). Each miss has its row in ``signoff/pending``.

What is open: the H-tree's wire width, the root gates' enables (an RTL change after freeze, or a shorter partition
latency), a fixed H-tree, edge pins off the M6 straps' tracks, a ``pclk`` tree, the top's
power grid (IR drop 8 to 14% at the slices), slew on the long scan links, and a shift
simulation of the top's own chains.
