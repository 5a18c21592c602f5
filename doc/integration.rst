Staghorn-TXG integration notes
==============================

Staghorn-TXG is one of the two transmit engines of the NIC, one per 400GbE port. It sits
between the fabric read-return channel on its west edge, the MAC transmit FIFO on its east
edge, and the queue scheduler and register bus on its north edge. The block is delivered
as one hardened top level that contains its four slices and the combine.


Clocks and resets
-----------------

* ``clk`` is 889 ps in ``func`` and 10 ns in ``shift``. It enters on the north edge at the
  centre line. The insertion delay from the pin to the registers is planned at 510 ps or
  less at SS, within a 595 ps limit, and the Liberty view carries it, so the chip's tree
  balances to that view.
* ``pclk`` is 10 ns in both modes and asynchronous to ``clk``. Neither clock is derived
  from the other inside the block, and no phase relation between them is needed. The APB
  ports are timed to ``pclk`` at the boundary.
* ``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each is
  synchronised inside, in its own domain. Both must be asserted at power-up with their
  clocks running, ``rst_n`` for at least 8 ``clk`` cycles and ``presetn`` for at least 4
  ``pclk`` cycles.
* ``rst_n`` must be the same reset that the requester and the MAC transmit FIFO see, and
  ``presetn`` must also hold the APB master in reset. What each reset alone does is given
  in the interface document (Resets).


Neighbour obligations
---------------------

The fabric requester must follow the interface document (Lines and credits). In short:

* it is reset with ``rst_n``;
* it returns each credited line once, after its credit, with no backpressure on ``rd_``;
* after ``rst_n`` it offers no descriptor until every earlier read has returned or been
  cancelled;
* its return latency stays within the bound given for full rate (Interface, Rate and
  latency).

The MAC transmit FIFO must follow the MAC rule (Interface, Frames). It discards a frame cut
off by ``rst_n``, and it accepts cycles without ``tx_tvalid`` inside a frame. Bytes whose
``tx_tkeep`` bit is low are zero, so the MAC needs no mask of its own.

The queue scheduler sees ``desc_ready`` as its only flow control. After each take it stays
low while the divider runs, and it also waits for the next slot in turn and that slot's
next template (Interface, Descriptors, Acceptance). Short jobs offered back to back
therefore cannot fill the stream (Interface, Rate and latency), and the scheduler should
merge small sends into larger jobs where it can.

The register bus must be an APB4 master that holds the address, data and control from the
setup phase until ``apb_ready``, as APB4 requires. The block starts a transfer on
``apb_sel`` and leaves ``apb_enable`` unused (Interface, Registers), so ``apb_enable`` can
be connected as usual or tied.


Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, with a BUFx2
driver (BUFx2_ASAP7_75t_R) and a 4 fF load on every port and a minimum delay of 0. They are
locked.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Mode
     - Input delay
     - Output delay
     - Left inside at SS
   * - ``rd_``
     - west, within the band
     - ``func``
     - 480 ps
     -
     - 382 ps
   * - ``desc_``
     - north
     - ``func``
     - 400 ps
     - 400 ps
     - 462 ps
   * - ``cr_``
     - north
     - ``func``
     -
     - 400 ps
     - 462 ps
   * - ``tx_``
     - east, within the band
     - ``func``
     - 320 ps
     - 320 ps
     - 542 ps
   * - ``apb_``
     - north
     - ``func``
     - 4.0 ns
     - 4.0 ns
     - 5.97 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` south, ``scan_out`` north
     - ``shift``
     - 2.0 ns
     - 2.0 ns
     - 7.97 ns

The last column is the period less the budget and the 27 ps setup uncertainty, the time
left inside the block for the wire to the port register and its setup or clock to output.
The ``clk`` inputs land in registers near their pins, and the ``clk`` outputs come
straight from registers. One output is not registered alone: ``apb_ready`` is the ready
register ANDed with the ``presetn`` pin, so that no transfer completes in the cycles
before the synchroniser asserts the APB reset. That pin-to-pin path carries a false path,
because the master is in reset whenever ``presetn`` is low, and the chip must not time it.


Scan
----

* ``scan_en`` shifts every chain and drives the test enable of every root and partition
  clock gate. It must be 0 in ``func``.
* ``scan_in`` and ``scan_out`` carry 111 chains of at most 400 flops, each in one clock
  domain and closed inside one level. The bit order is given in the interface document
  (Ports).
* Both clocks run at 10 ns in ``shift``. The chain on bit 40 shifts on ``pclk`` and all
  others on ``clk``.


Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``, for
``txg_top``, ``txg_slice`` and ``txg_combine``. The top's own LEF and Liberty views are not
written yet, so the top has its GDS, netlist, SPEF and SDC only.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout, with the partitions and macros merged at the top
   * - LEF
     - the abstract, with pins and obstructions up to M7 and the supply pins
   * - Liberty
     - timing model at SS, TT and FF, each written in a session of its own from an SDC
       without a driving cell
   * - netlist
     - the final Verilog netlist, hierarchical at the top
   * - SPEF
     - parasitics of each level at each corner, for flat timing with the partitions read
       at their instance paths
   * - SDC
     - constraints for ``func`` and for ``shift``

The figures that rest on the macros' typical-only views, and so on the derated Liberty,
are estimates.


Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
   * - full-load power
     - the testbench workload's full-load window. Each slice's sum logic switches on
       every broadcast line, also on those for the other slices (Specification, Slice
       sums and rotation)
   * - idle power
     - the workload's idle window, with the root gates closed, limited to 15% of full load
       for the standard cells
   * - macro power
     - 2.5 mW per macro (estimate), 90 mW for the 36 macros

Power enters on M9 bump points at a 50 um pitch per rail under 16 um pads, and M8 and M9
carry it. The static IR limit of 2.5% per rail is taken inside the block, 1.5% by the
top's grid and 1.0% by each partition's grid, so the chip's own drop to the bumps comes on
top of it.


Status
------

The block is not signed off yet. The README's table of targets and results has the
current figures.
