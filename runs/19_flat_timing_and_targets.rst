Run 19: flat timing and the project's target scripts on the final views
=======================================================================

With every level at its final netlist and SPEF (slice run 15, combine run 16, top run 18),
``make check-targets`` ran its scripts: flat timing in sta, one session per mode and corner,
with each partition's SPEF read at its instance paths.

Flat timing
-----------

The first sessions stopped short of a verdict:

.. code-block:: text

   Found 3910 unannotated drivers.
    apb_enable
    ...
    clkload0/Y
   flat_timing CANNOT RUN: build/targets/flat/func_SS.txt: drivers without parasitics
   (unannotated 3910 partial 0), which the session log lists

All 3,910 are drivers without a load: the tree builder's dummy load cells (``clkload*``) and
input ports that the logic does not read. ``flow/sta/flat.tcl`` now counts a driver as
unannotated only where its net has a load, and reports the others as dangling; every
session then read 0 unannotated and 3,910 dangling drivers.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func, SS
     - -809.9 / -92,456
     - -101.4 / -5,129
   * - func, FF
     - -282.6 / -758
     - -136.5 / -43,080
   * - shift, SS
     - +304.7 / 0
     - -0.3 / -0.3
   * - shift, FF
     - +613.4 / 0
     - -45.2 / -1,451

The worst setup path runs from ``u_combine/ob_valid`` out of the combine and across the band
to the enable of the east band's root gate (``u_gate_east``), a clock-gating check against a
gate clocked near the root:

.. code-block:: text

   Startpoint: u_combine/ob_valid$_SDFF_PN0_
   Endpoint: u_gate_east.u_icg (rising clock gating-check end-point clocked by clk)
    73.1  764.3 v u_combine/ob_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   177.4 1077.5 ^ _50187_/Y (BUFx2_ASAP7_75t_SL)
   246.6 1324.1 v _50205_/Y (INVx2_ASAP7_75t_R)
   193.5 1517.6 v wire1438/Y (BUFx12f_ASAP7_75t_R)
         1852.7   data arrival time
         1042.8   data required time
         -809.9   slack (VIOLATED)

The enable leaves a register that is clocked 330 ps into the combine's tree and must reach a
gate clocked about 230 ps after the clock pin, through the heavily loaded ``ob_valid`` net.
The clock controller's enables are combinational in the frozen RTL, so no layout repair can
close that path; a registered enable term (an RTL change after freeze, with this run as its
reason) is the candidate.

Clock arrivals
--------------

The routed taps are no longer balanced. The H-tree stage's report, against estimated wires,
gave a spread of 18.4 ps at SS; on the routed and extracted tree the gates' clock pins read:

.. list-table::
   :header-rows: 1

   * - Tap
     - SS (ps)
     - FF (ps)
   * - S0, S2 (west slices)
     - 266.4, 265.0
     - 209.9, 208.2
   * - S1, S3 (east slices)
     - 205.9, 216.4
     - 153.4, 163.7
   * - C (combine)
     - 280.8
     - 204.4
   * - W, E (band parts)
     - 258.5, 226.2
     - 201.9, 162.5

.. code-block:: text

   clock_skew 198.4 ps at SS (FF 168.8, SS 198.4) against <= 100 ps MISS
   clock_insertion 718.3 ps at SS against <= 595 ps MISS

The latest pin is the top's ``tx_tvalid`` register (718.3 ps) and the earliest a register
file of ``u_slice1`` (519.9 ps).

Other targets
-------------

.. code-block:: text

   starting_utilization_txg_slice 50.7% against 50% +-1.0 PASS
   starting_utilization_txg_combine 52.4% against 52% +-1.0 PASS
   final_utilization_txg_slice 54.5%, txg_combine 64.0%, txg_top 81.1% (partitions as macros)
   channel_width 8.040 um against <= 12 um PASS
   tap_spread 18.4 ps at SS (FF 17.0 and SS 18.4) against <= 20 ps PASS   (H-tree stage's report)
   hold_buffer_share_txg_slice 2.78%, txg_combine 6.55%, txg_top 7.85% against < 8% PASS
   slvt_share_txg_slice 21.0%, txg_combine 9.9%, txg_top 10.7% against <= 32% PASS
   control_outputs_known 0 unknown samples in 673 clk and 56 pclk samples against 0 PASS
   segment_latency 24 cycles against <= 24 cycles PASS

The tap-spread script judges the H-tree stage's report, which was made against estimated
wires. The routed spread (74.9 ps at SS) is the figure that counts, and it misses.

The power script first failed on every level (``SIGNOFF ERROR: -D window: [vars] has no such
entry``): the sign-off configurations had no ``[vars]`` entry for the window. Each now has
``window = "full"``, and the power window reads ``${window}_start_ns`` to
``${window}_end_ns``. Standard-cell power of the partitions (total less the register files'
estimate):

.. list-table::
   :header-rows: 1

   * - Level
     - Full load (mW)
     - Idle (mW)
     - Share
   * - slice
     - 14.80
     - 0.10
     - 0.7%
   * - combine
     - 25.44
     - 0.27
     - 1.0%
