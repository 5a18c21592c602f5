Run 22: the slice rebuilt from the new synthesis, and the ECO's pin access
==========================================================================

The slice was rebuilt from the netlist of run 20 (16,917 cells, 2,621 flops) through every
stage, with the global-route stage now repairing hold before setup. Commands:
``make final-txg_slice`` with ``BUILD_ROOT`` set to a fresh folder.

.. code-block:: text

   Insertion delay: 5 buffers at the root, mean latency 327.5 ps at SS
   clock SS: registers mean 327.8 ps, 320.5..334.4 (skew 13.9), 1135 port registers 320.5..332.7
   Functional mode: setup WNS 27.5 TNS 0.0 at SS, hold WNS 4.2 at FF (10.0 at SS)
   Global route after repair: setup WNS 20.6 TNS 0.0 at SS, hold WNS 9.9 at FF (10.1 at SS)
   violations by iteration: 6928 1173 899 47 8 7 7 0, 12 min at eight threads, 12.7 GB
   Extracted, functional mode: setup WNS 24.4 TNS 0.0 at SS, hold WNS 7.3 at FF (9.8 at SS)

The ECO stage
-------------

The ECO stage then stopped three times in its detailed route:

.. code-block:: text

   ECO: 204 cells added, 449 nets rerouted
   [ERROR DRT-1231] Pin rr_data\[423\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 319 DRT-1231

The flop and its neighbours were not moved, and ``pin_access`` run just before found an
access point for every pin of the block, the flop's ``SE`` included. Neither that call
nor ``detailed_route -no_pin_access`` kept the router from stopping, and the route stage's
guides were still on every untouched net. Catching the error and routing the flop's nets
again in the same session went through, but the router then started from 760 violations
and ended with 762: a second detailed route in one session after a failed one is not
usable.

Two new hold buffers stood in the rows above the flop, within 2 um of it. The router's own
reason was not found; the likely one is that the untouched wires around the new cells
closed the flop's pin in once a neighbouring net was ripped up. The stage now also routes
again the nets of every cell within about 2 um of a new, resized or moved cell, in its row
and the rows above and below (3,734 nets here), and that ran through:

.. code-block:: text

   Nets on the changed cells' neighbours: 3734
   ECO: 204 cells added, 4183 nets rerouted
   violations by iteration: 9837 371 164 5 1 1 0
   router violations after the ECO: 0
   Extracted: 30 slew and 0 load violations
   Extracted, functional mode: setup WNS 11.0 TNS 0.0 at SS, hold WNS 11.6 at FF (13.6 at SS)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 22
   * - synthesised cells
     - 16,967
     - 16,917
   * - clock skew after the tree, SS
     - 27.6 ps
     - 13.9 ps (32.4 ps extracted)
   * - router markers after the ECO
     - 0
     - 0
   * - slew pins after the ECO, SS
     - 0
     - 30 (worst 411.2 ps against 320 ps)
   * - setup, hold after the ECO
     - +9.6, +10.8 ps
     - +11.0, +11.6 ps
   * - hold buffers
     - 2.78%
     - 3.3%

What is open: the ECO runs one round, and 30 pins are still over the slew limit on the
rerouted wires (long wires around the register files, ``fetched_data`` and their fan-in).
A second round of splits and repair on the extracted wires is needed before this slice
can be signed off, so run 15 remains the slice's sign-off and the new slice has no
sign-off run yet.
