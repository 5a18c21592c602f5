Run 23: the top's H-tree, grid, pins and ECO stage, to global route
====================================================================

The top was taken from run 18's placement (``3_place.odb``, built from the synthesis before
run 20) through the reworked scan, H-tree and repair stages to global route, against both
partitions' final views of runs 15 and 16. The power grid and the ECO stage were tried on
copies of run 18's routed top. No detailed route or sign-off run of the top was made.

Why the enables were not repaired
---------------------------------

Run 18's tree and repair stages ran while the combine's final views were older than its
placement, so the stage stood the placement view in and set every path at ``u_combine``
false:

.. code-block:: text

   4_repair.log:102 After repair: txg_combine at SS: placement view, its paths left out

``ob_valid`` and ``combine_valid`` into the root gates were never repaired. Read with the
final view, the same database is at -490.4 ps at SS. The tree and repair stages now stop
when a partition's final view is older than its placement.

The budget of a partition output at a root gate's enable is smaller than the port budgets
suggest. Capture is at the gate's clock plus 889 ps, less 27 ps of uncertainty and 40 to
77 ps of the gate's setup (by the enable's slew), plus 11 ps of reconvergence. Launch is the
gate's clock plus about 48 ps to the partition's pin and the combine's 628 ps from its pin
to ``ob_valid`` (580 ps in its budget, 609 ps derated). That leaves about 157 ps for the
top's wire and logic (176 ps if the combine met its budget), and about 438 ps from a top
register.

H-tree
------

The router had reshaped run 18's bar: one net carried the root's two bar-end buffers and the
combine's buffer, and its Steiner tree ran the west half through the combine's buffer, so
every west tap was 40 to 60 ps after its east twin. The tree is now drawn as nets with one
or two far loads each: a trunk from a port buffer at ``clk`` to the root, a T from the root
to the two bar ends, and each leg with a slice gate at each end. Band gates and the ungated
buffer hang beside the bar ends. The combine's gate (ICGx5) stands beside slice 1's gate at
the top of the east leg, nearest ``ob_valid``, and its clock has the slices' wire at every
corner. Trunk, bar and legs carry three times the minimum width (an odd multiple, as M6.W.3
and M7.W.3 want) and double spacing. ``pclk`` gets a tree of its own for its 56 registers.
The tap report is now written from the global routes, and ``tap_spread.py`` refuses a
report made on placement estimates.

.. code-block:: text

   tap spread at SS: 30.0 ps (gate clock pins, 199.4..229.4)
   tap spread at FF: 27.2 ps (gate clock pins, 153.0..180.2)
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_bar_west_out
   GRT-0096  M2 404  M3 22  M4 734  M5 16  M6 4833  M7 399   total 6408

The T and the legs kept their shape. The west leg detours round the west band's congestion
and lands 12 ps late, and the west band and ungated taps, matched on placement estimates,
are now the latest. The global router dropped the width rule on the bar and both legs.

.. list-table::
   :header-rows: 1

   * - Figure, at global route
     - Run 18
     - Run 23
   * - tap spread SS / FF
     - 65.7 / 42.6 ps
     - 30.0 / 27.2 ps
   * - overflow (M6)
     - 10,412 (8,629)
     - 6,408 (4,833)
   * - setup WNS / TNS, func SS
     - -843.5 / -87,128 ps
     - -785.1 / -244,320 ps
   * - hold WNS, func FF
     - -113.0 ps
     - -130.1 ps
   * - hold WNS, shift SS / FF
     - n/m
     - +8.0 / -39.5 ps
   * - port registers from the mean, SS
     - 80.5 ps (sign-off)
     - 80.4 ps
   * - slew pins over 320 ps, SS
     - 1,110 (sign-off)
     - 951

Setup TNS tripled: the band trees' inner nets are held to M6 and M7 with the H-tree's, and
on the congested M6 some band registers are clocked at 705 ps. The enable paths miss by
-449 to -509 ps at global route even with the enable logic moved to its nets' median before
repair (-867.8 to -785.5 ps). The 20 local clock gates of the band parts sit on a tree of
their own beside the register tree, and their registers arrive 27 to 76 ps after their
tap's own. Repair on the global routes ran one maze route per repeater and had not left its
first pass after 15 minutes, so it was taken out of the stage.

Grid and pins
-------------

Sign-off's IR analysis feeds each partition's current at the middle of its M5 pins. Most of
run 18's drop came from the M8/M9 mesh (one 1.6 um pair every 25 um) and from the VSS
bumps, which started 50 um in (25 against 36 on VDD). The grid now has 1.6 um M8 and M9
straps 1 um apart on a 5.2 um pitch, 33 bumps a rail in staggered rows under 16 um pads,
the M6 pair of each partition on its middle line and M7 at 5.4 um over the partitions.
``signoff run --only ir`` on a copy of run 18's route with the new grid (M1 to M6 unchanged):

.. code-block:: text

   drop/VDD 2.21 %, 15.5 mV at u_slice1     (was 7.98 %, 55.8 mV)
   drop/VSS 2.15 %, 15.1 mV at u_slice2     (was 13.84 %, 96.9 mV)

M7 at a third of the core pitch over the partitions read 1.91% and 1.74% but takes about a
fifth of M7 there, and was left out. The new grid has not been through the DRC deck.

The M6 straps reach both die edges, and 96 of the ``rd_`` and ``tx_`` pins stood within
0.072 um of one. The pin plan now skips those tracks (nearest gap 0.078 um), and the grid
stage stops if a pin is closer. The partitions' pin and grid stages give byte-identical DEF
with the change.

ECO stage
---------

The new top ECO stage follows the partitions' steps with the top's corners and views. On the
copy of run 18's route it split 445 long wires, repaired 1,336 slew misses on estimates and
rerouted 2,812 nets, and its detailed route stopped in the first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_header_stage.entry\[969\]$_DFF_P_/SE does not have access point

The stage now also routes the nets of cells beside changed ones, the fix that cleared the
same stop on the slice (run 22); it has not been run on the top since. Hold repair is left
out where the 8% share leaves no room (175 buffers for 1,985 failing endpoints).

Other changes: the 70 scan inputs that go straight to a partition get a port buffer, 34
unread APB and descriptor inputs are allowed with the interface specification's reasons
(``--only structure`` passes), and the top's LEF and its three Liberty views are written
(``tx_tvalid`` clock-to-output 865.5, 684.6 and 585.4 ps).

What is open: the enables, the tree's skew inside the band parts, hold, slew and the top's
detailed route with the new grid and pins; the top must be rebuilt from its pins.
