Run 24: every level rebuilt from the checkout on a new machine
==============================================================

The machine that held run 22's slice, the combine's rebuild from the synthesis of run 20
(then in its detailed route) and run 23's top was replaced, and every generated file was
lost with it. ``make -j3 final-txg_slice final-txg_combine place-txg_top`` was started on an
empty build folder from commit 36c81d9. The figures of the combine's earlier rebuild were
not kept and are not quoted here.

Slice
-----

The slice repeated run 22 to the picosecond, from synthesis to its ECO:

.. code-block:: text

   5_route.log   router violations 0, antenna violations 0
   5_eco.log     Routed: setup WNS 29.2 TNS 0.0 at SS, hold WNS 2.9 at FF (13.6 at SS)
   5_eco.log     Extracted: 30 slew and 0 load violations
   5_eco.log     Extracted, functional mode: setup WNS 11.0 TNS 0.0 at SS, hold WNS 11.6 at FF

Its final GDS, netlist, SPEF, LEF and the three Liberty views (one session a corner) were
written. No sign-off run of it was made in this run: sign-off's RTL step takes up to 36 GB
and the combine's detailed route held 26 GB.

Top: power grid
---------------

The top's die follows the partitions' outlines, and the new synthesis made it 287.28 um
square (core 0.27 to 287.01 um in y). The grid stage, which run 23 had tried only on copies
of run 18's route, stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 286.0760) - (287.2800, 287.0190) on M7 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 pairs leave a strip along the core's top edge without a VSS strap above M7. The grid
stage was run on the same macro checkpoint with M8 offsets of 1.67 (the pattern centred on
the core), 2.2 and 3.2 um: 1.67 left strips at both edges, 2.2 the same strip, and 3.2
completed (33 bumps a rail, 1,108 M6 signal pins clear of the supply). The offset is now
3.2 um. The stage still stops on such a strip, so a new die shows itself. The IR drop and
DRC of this grid have not been measured.

The top was then placed (``3_place.odb``, placement 525 s). Its scan, tree and later stages
wait for the partitions' final views.

Combine: global route
---------------------

.. code-block:: text

   Global route: setup WNS -118.2 TNS -2709.6 at SS, hold WNS -22.3 at FF (-21.1 at SS)
   Global route after hold repair: setup WNS -141.1 TNS -7840.4 at SS, hold WNS -0.9 at FF (4.9 at SS)
   Global route after repair: setup WNS -30.3 TNS -568.1 at SS, hold WNS -0.9 at FF (4.9 at SS)
   M2 72.24% 862   M3 73.02% 109   M4 65.67% 808   M5 47.88% 35   total overflow 1814

The overflow is again horizontal (M2 and M4), the pattern of design review N14: the four
template stores stand in one row and block M1 to M4 beside them. Setup misses by 30.3 ps at
global route after repair. The detailed route (twenty iterations, eight threads, 26 GB) was
running when this record was written; its result, the ECO, the final views and the
sign-off runs of both partitions are not part of this run.

What is open: the combine's routability (N14; the stores in a column along the west edge
are the candidate, to be judged at global route), the slice's 30 slew pins (N16), the
sign-off runs of both partitions on the new synthesis, and the top from its tree onward.
