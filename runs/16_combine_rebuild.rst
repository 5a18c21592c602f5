Run 16: the combine rebuilt from synthesis and routed for the first time
=========================================================================

The combine was rebuilt from the frozen RTL with four changes drawn from run 09: the pin
stage keeps pins 1 um from the die's corners, ``rr{i}_valid`` leaves its budget to the
combine's side, both partitions share a clock latency of 330 ps, and the scan chains keep
each clock branch together. It then went through the route stage with the detailed router
stopped after four iterations, so that every class of violation is known. The routing is
not converged.

Commands, from the checkout: ``make build/txg_combine/5_1_groute.odb``, then
``make route-txg_combine`` alone on the machine, then ``make final-txg_combine``.

Hold buffers and scan order
---------------------------

The hold buffers of run 09 were read by their last load. Of 10,786, the chains of 8,907
ended on a scan input (``SDFHx1/SI``), 134 on a data input and the rest on port buffers.
Of the 6,849 scan inputs with hold buffers, 6,701 were fed from a flop behind another
clock gate and 148 from a flop behind the same gate; of those without, 5,282 and 1,956.
Gated branches arrive up to 57 ps apart, so a chain that follows location alone crosses
between them at most links. ``flow/pnr/scan.tcl`` now orders each window of 32 flops along
a half strip by clock branch, and starts each window on the branch the one before ended on.
Three windows were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Window
     - Links between branches
     - Chain wire
     - Long links buffered
   * - none (run 09)
     - about 8,650
     - 22.6 mm
     - 47
   * - 16
     - 4,610
     - 42.2 mm
     - 121
   * - 32
     - 3,441
     - 57.9 mm
     - 313
   * - 64
     - 2,493
     - 77.9 mm
     - 865
   * - whole half strip
     - 1,780
     - 95.2 mm
     - 1,282

The stage uses 32. On the new placement it gave 3,461 links between branches and 55.8 mm.

Clock tree
----------

.. code-block:: text

   Tree as built: mean latency 307.0 ps at SS
   Insertion delay: 1 buffers at the root, mean latency 334.2 ps at SS
   clock SS: registers mean 335.9 ps, 314.6..371.7 (skew 57.1), 3327 port registers 319.8..357.7
   clock SS: 8 macro clock pins 298.0..308.3, lead 27.6..37.9 ps
   After the tree: setup WNS 3.1 TNS 0.0 at SS, hold WNS -32.2 at FF (-39.2 at SS)
   [INFO RSZ-0032] Inserted 6118 hold buffers.
   hold buffers: 4.3% of cell area
   Functional mode: setup WNS 3.0 TNS 0.0 at SS, hold WNS 9.3 at FF (10.0 at SS)

With ``rr{i}_valid`` at 250 ps, the gating checks of ``g_response[N]`` pass, and setup after
the tree went from -82.9 ps to +3.1 ps. The port registers still spread over 38 ps against
the ±10 ps window.

Global route
------------

.. code-block:: text

   M2  71.33%  421     M3  72.20%  100     M4  64.76%  676     M5  47.87%  34
   Total 64.65% usage, overflow 1231 (run 09: 61%, 780)
   Global route: setup WNS -169.8 TNS -8466.6 at SS, hold WNS -39.1 at FF (-26.3 at SS)
   final |       0 |     106 |       31 |      0 |    19 |    +0.0% |    0.012 | ...
   [INFO RSZ-0032] Inserted 524 hold buffers.
   max displacement           18.3 u
   Global route after repair: setup WNS -130.8 TNS -6851.0 at SS, hold WNS 2.1 at FF (10.1 at SS)

Setup repair reached +0.012 ps, and the hold repair after it then added 524 buffers whose
legalization moved cells up to 18.3 um, which took setup back to -130.8 ps. The stage
repairs hold last and does not repair setup again after legalization.

Detailed route
--------------

The first attempt was killed by the kernel after its first iteration (54,716 violations,
24.1 GB resident) while a sign-off run of the slice held 35.7 GB. The second ran alone:

.. code-block:: text

   violations by iteration: 54716 22388 20874 5170
   peak = 25456.14 (MB), elapsed 50 min at eight threads
   router violations 5170, antenna violations 0
   Lef58EolKeepOut 1905, Short 1414, Metal Spacing 898, Lef58SpacingEndOfLine 445,
   Lef58CutSpacingTable 281, Recheck 163, Cut Short 64; 2,249 nets in the markers
   clock SS: registers mean 351.1 ps, 322.1..401.2 (skew 79.0), 3327 port registers 327.8..386.3
   hold buffers: 6.6% of cell area
   Extracted, functional mode: setup WNS -215.5 TNS -11811.2 at SS, hold WNS 2.4 at FF (5.0 at SS)

The worst path runs from ``piece_valid_q[0]`` through the sum table's fold to
``u_sum_table.tail_base_sum_q[6]``, with a 122.6 ps stage (``_54405_``, OA22x2) on a long
wire. The routed clock is 15 ps later and 22 ps more skewed than the placed estimate,
since its nets detour through the congested M4.

With 2,249 nets in the markers, the ECO stage keeps the routed database as it stands (its
new limit is 2,000 marked nets), so the combine's timing is not repaired on extracted
wires in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 16
   * - synthesised cells
     - 44,902 (before freeze)
     - 44,902
   * - hold buffers after the tree
     - 10,786 (7.4%)
     - 6,118 (4.3%)
   * - setup after the tree, SS
     - -82.9 ps
     - +3.1 ps
   * - global-route usage, overflow
     - 61%, 780
     - 64.65%, 1,231
   * - detailed route
     - DRT-0255 in the first iteration
     - 5,170 violations after four iterations
   * - setup, extracted, SS
     - not reached
     - -215.5 ps
   * - hold, extracted, FF
     - not reached
     - +2.4 ps

What is open: the combine does not route clean. Its M2 and M3 are 71% and 72% used at
global route while M5 is at 48%, the hold repair at global route undoes the setup repair,
and the 330 ps tree is 351 ps once routed.
