Run 28: the combine's template stores stacked, with a corridor between the pairs
================================================================================

Design review N14: the combine's global route overflowed 1,803 in run 27, 417 of it over
the pin channel between the third and fourth template store and 721 on zero-capacity grid
cells over the fourth store. Each try below ran the combine's own stage scripts at four
threads, from run 27's floorplan checkpoint (the same netlist, outline and pins), in a
scratch checkout of the scripts with the one change named, up to the first congestion
report of the global-route stage. Three ran side by side, so the stage times are longer than
alone.

Diagnosis
---------

The overflow sits where the read data of the slices meets. Each of the 512 output bits
takes one bit from each slice: u_slice0's at the north edge between x 7.6 and 67.1 um,
u_slice1's between 77.2 and 136.7 um, and u_slice2's and u_slice3's at the same places on
the south edge. The placer puts each bit's selection between its four pins, so for the
low bits inside x 40 to 62 um at mid height, where the second pair of stores and its
channel stood (x 35.1 to 61.5 um, y 50.8 to 78.8 um). The stores block M1 to M4, and the
partition has only M2 and M4 for east-west wires, so that traffic and the stores' own read
nets, which leave east, had to cross the same height.

Change
------

``macros.tcl`` now stacks the two mirrored pairs one above the other at the west edge
(x 7.56 to 34.0 um, as the first pair before), with a corridor between them, sized like a
channel for the 256 read nets. Each channel opens at its outer end and into the corridor.
``check_floorplan.py`` pairs the stores in order of rows, then of columns; on the stacked
floorplan its old pairing by x alone reported the two stores of one column as a pair
(4 faults), and the new one passes.

.. list-table::
   :header-rows: 1

   * - Try
     - Stores
     - Tree: skew SS / FF (ps), hold buffers
     - Global route overflow (M2 / M3 / M4 / M5)
     - Setup / hold at global route, before its repairs (ps)
   * - run 27 (reference)
     - one row, y 50.8 to 78.8 um
     - 65.8 / 49.5, 5,946
     - 1,803 (876 / 125 / 777 / 25)
     - -67.9 / -46.1
   * - a
     - stacked, corridor at the core's middle (pairs at y 30.3 and 71.3 um)
     - 56.3 / 45.9, 6,193
     - 1,409 (365 / 31 / 998 / 15)
     - -85.1 / -68.0
   * - b (taken)
     - stacked, corridor facing the middle of the tw_data pins (pairs at y 37.3 and 78.3 um)
     - 63.8 / 44.5, 5,635
     - 885 (244 / 8 / 617 / 16)
     - -134.6 / -30.3
   * - c
     - as a, hold margin 5 ps in place of 10 at the tree and global route
     - 56.3 / 45.9, 3,025
     - 1,338 (409 / 25 / 884 / 20)
     - -78.1 / -60.4
   * - d
     - as b, hold margin 5 ps
     - 63.9 / 44.6, 3,095
     - 839 (245 / 6 / 580 / 8)
     - n/m

The tool's own lines of try b:

.. code-block:: text

   2_3_macros.log  Pin channels 9.720 um, corridor 12.992 um
   3_place.log     placement run time 3166 s; worst slack max 22.4
   3_scan.log      14153 flops in 38 chains, longest 373, chain links 58370 um, 324 long links buffered, 3413 links between clock branches
   4_cts.log       clock SS: registers mean 327.5 ps, 292.4..356.2 (skew 63.8), 3327 port registers 319.0..341.3
   4_cts.log       [INFO RSZ-0032] Inserted 5635 hold buffers.
   4_cts.log       Functional mode: setup WNS 0.4 TNS 0.0 at SS, hold WNS 9.3 at FF (10.0 at SS)
   5_1_groute.log  M4              460906        296840           64.40%             3 /  0 / 617
   5_1_groute.log  Total          1880524       1208334           64.26%             6 /  4 / 885
   5_1_groute.log  [INFO GRT-0018] Total wirelength: 853594 um

Binned in 10 um squares from the congestion report, try a still had about 450 of its
overflow at the lower pair's channel and below it (x 20 to 40 um, y 10 to 60 um), where
the 160 job-field pins of the west edge (y 1 to 40 um) pass under the pairs, and about 800
in a column at x 60 to 100 um. Try b, with the pairs 7 um higher, leaves about 40 of its
overflow at the stores (x 20 to 40 um) and 6 on zero-capacity cells; the rest lies in the
column x 60 to 110 um over the whole height, where the read data of the two north slices
and the two south slices meet and turn east toward ``ob_data``.

What was tried and dropped
--------------------------

- A lower placement density for the combine (0.55 in place of 0.62): the placer overrides
  both with a uniform 0.65 (``GPL-0302 Target density 0.5500 is too low for the available
  free area``), so the placement was the same as run 27's; stopped.
- Tries c and d halved the hold buffers (2.2% of cell area against 4.4%) but moved the
  overflow by only 71 and 46 and the wirelength by 0.8%, so the hold buffers do not drive
  N14. A margin of 5 ps
  also leaves less than the 4 to 6 ps that flat timing takes from a block's hold. Not
  taken.
- A combine at 46% utilization (162.4 um wide) was started to measure what area buys, and
  stopped: the requirements fix the combine's starting utilization at 52%.

Figures not yet measured
------------------------

Try b's setup at global route (-134.6 ps before the stage's repairs) is 67 ps worse than
run 27's; its worst path was not read. The stage's repairs (hold first, then setup, each
routed again incrementally) took it to the figures below in 3,976 s, with 0 antenna
violations on the guides:

.. code-block:: text

   5_1_groute.log  Global route after hold repair: setup WNS -136.4 TNS -2786.0 at SS, hold WNS 9.7 at FF (18.0 at SS)
   5_1_groute.log  Global route after repair: setup WNS -10.8 TNS -20.9 at SS, hold WNS 9.7 at FF (18.0 at SS)

The overflow after the incremental routes was not read from the log.

The detailed route of try b's databases (``make route-txg_combine``, eight threads) was
started at the end of the session and had not ended when this record was written. Its
first iterations against run 25's on the old floorplan:

.. code-block:: text

   5_route.log  iterations 0-2  52,208  20,586  18,711   (run 25: 54,137  21,907  19,666)

Try b's global-route repairs, detailed route, sign-off and the timing after them were not
run in this record; the combine's final views, GDS and sign-off result are still those of
run 26. The combine's global route still overflows 885, all but about 40 of it in the column where
the slices' read data meets, which the floorplan of the stores does not reach.
