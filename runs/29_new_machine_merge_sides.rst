Run 29: a new machine repeats runs 27 and 28, the merge's sides, the root gates' holds
=====================================================================================

The machine had been replaced and the build folder was empty. From commit 281f2a8,
``make synth`` took 2 min 42 s, then ``make final-txg_slice`` and the combine up to its
global route ran side by side at four threads. The stages ran about twice as fast as in
run 28 (the combine's placement 1,641 s against 3,166 s, its tree 1,056 s).

Repeat on the new machine
-------------------------

The slice repeated run 27 to its final views, and its sign-off run repeated every figure of
runs 26 and 27. ``--record`` wrote ``runs/signoff.csv`` again without a change:

.. code-block:: text

   signoff run -j 2 signoff/txg_slice.toml --record
   SIGNOFF PASS txg_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.011437 hold_slack_ns=0.011536 power_mw=84.488 cell_area_um2=2723.3

The combine repeated try b of run 28 line for line:

.. code-block:: text

   4_cts.log       clock SS: registers mean 327.5 ps, 292.4..356.3 (skew 63.9), 3327 port registers 319.0..341.3
   4_cts.log       [INFO RSZ-0032] Inserted 5635 hold buffers.
   4_cts.log       Functional mode: setup WNS 0.4 TNS 0.0 at SS, hold WNS 9.3 at FF (10.0 at SS)
   5_1_groute.log  Total          1880524       1208334           64.26%             6 /  4 / 885
   5_1_groute.log  [INFO GRT-0018] Total wirelength: 853594 um
   5_1_groute.log  Global route after repair: setup WNS -10.8 TNS -20.9 at SS, hold WNS 9.7 at FF (18.0 at SS)

The first global route of this repeat, and a try beside it, were stopped by the memory
watchdog at 22:49 and 22:54, with 2 GB left, while the slice's sign-off run was at its
largest check at two jobs. Both were started again once the sign-off run had ended. A
sign-off run keeps the machine to itself, as the open items have said since run 25.

The merge's picks (design review N14)
-------------------------------------

The overflow that run 28 left lies in a column 60 to 110 um from the combine's west edge.
Each output bit takes one bit from each slice: u_slice0's and u_slice2's enter the west
half of the north and south edges (x 7.6 to 67.1 um), u_slice1's and u_slice3's the east
half at mirrored places (x 77.2 to 136.7 um), and the header comes from the template files
at the west edge. Synthesis maps each bit's pick as below, so every gate joins a west and an
east source and each bit crosses the middle three times (two gate inputs and the output):

.. code-block:: text

   beat_data[5] = NAND2( OA222(header_beat[5], response 0, response 3, masks),
                         OA22(response 2, response 1, masks) )

We tried keeping the two sides apart. The merge's picks were moved into modules of their
own, which synthesis read on their own (``read_slang`` with the modules black-boxed, then
each read as a top), kept through ABC with ``keep_hierarchy`` and flattened before the
netlist was written. ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved the new
``txg_merge`` equal to the old one (1,583 equivalence cells), and a copy with one mask
swapped left 512 unproven. The bench passed (15 of 15) on try a's RTL. Since the flops have
only QN, each kept module takes an inverter on every input, 2,868 cells and 1.3% of the
cell area, which widened the combine by 1.3 um.

Each try ran the combine's stage scripts at four threads in a scratch checkout, from
synthesis to the global route's first congestion report:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Tree skew at SS (ps), hold buffers
     - Global route overflow (M2 / M3 / M4 / M5)
     - Wirelength (um)
     - Setup at global route, before repair (ps)
   * - reference
     - run 28's floorplan, flat merge
     - 63.9, 5,635
     - 885 (244 / 8 / 617 / 16)
     - 853,594
     - -134.6
   * - a
     - two kept modules, the header with the west side
     - 40.7, 5,296
     - 2,684 (690 / 131 / 1,799 / 64)
     - 833,785
     - -216.4
   * - b
     - one kept module for each side's two slices, the header picked in the merge
     - 42.7, 5,641
     - 1,959 (624 / 41 / 1,273 / 21)
     - 828,628
     - -278.1
   * - c
     - as b, no rows in the pin channels or in the strip west of the files
     - 34.0, 5,255
     - 1,147 (217 / 42 / 865 / 23)
     - 834,646
     - -248.5
   * - d
     - as b, no rows in the pin channels
     - 51.1, 5,904
     - 995 (272 / 65 / 632 / 26)
     - 833,463
     - -268.1

In every try the column in the middle was clear (no overflow between x 40 and 110 um),
and the wirelength fell by 2 to 3%. The overflow moved to the files' rows (x 0 to 40 um,
y 37 to 106 um). The files stand in the columns of the bits that enter at x 7.6 to 34 um,
about 230 from each west slice, and those bits' picks, kept apart from the east side, are
now drawn to the files. Try c's congestion records between x 15 and 41 um name
``u_merge.west_data`` 516 times and the files' read data 639 times. In try a the header
logic joined them. Cutting the pin channels' rows brought the total back to 995, but no try
beat the reference, and setup at global route was 82 to 144 ps worse. The RTL keeps the
flat merge.

The split pays only with the files out of the read bits' columns, which span x 7.6 to 137
um. What is left there is the 7.6 um at the west edge, the 10 um gap in the middle and the
8 um at the east edge, where the output pins stand. That is a change of the files' shape or
of the slices' pin plan, and it was not tried.

Root gates' holds registered (design review N17)
------------------------------------------------

Run 26 left the root gates' enables missing by up to -294.9 ps from the band registers,
which are clocked 416 to 453 ps after the gates. Each gate's enable is now a hold register
in the clock controller, on the ungated branch, or'ed with the partition outputs among its
terms (still cut in the SDC). There are seven: one for each slice gate, and one each for
the combine, west and east gates. A hold loads its gate's terms a cycle ahead:

- a register on the ungated branch gives its D input (``line_valid``, ``combine_busy``,
  the free pulses and others), which is exact;
- a register behind a root gate gives D or'ed with its output, since it keeps its value
  while its gate is closed;
- four terms take a wider value that covers D without a slow input (the lookup's accept,
  the walker's grant and two output-stage terms with ``tx_tready``);
- the two synchronised terms, the reset pipeline's hold and the APB request, are seen a
  cycle late, since their first stage must not reach logic. No gated register reads
  either in that cycle (gates first pass edge F+3 of a reset in place of F+2, before the
  resets fall at F+4 and F+5, and the core registers see ``access`` a cycle after the
  request), and the hold check skips them in that cycle alone.

The clock controller asserts that a gate's terms in a cycle find its hold set, and the
partition-output assertions now name the holds. The idle window keeps every gate closed
(0 of 1,500 cycles open before and after), and in the workload run each gate is open one
cycle less in 7,100 or so. Synthesis of the top gives 43,737 cells against 43,743 (seven
hold flops in, one reset-pipeline flop out).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design and bench (``--only design,bench``)
     - 14 of 14, 15 of 15
   * - four-state run
     - pass, 0 unknown samples
   * - the line input register's next value left out of the holds
     - 3 of 11 bench runs fail at the slice hold check
   * - ``busy`` left out of the east hold
     - 10 of 11 fail
   * - top mutants (``--only mutants``, two jobs, 694 s)
     - 29 of 30, 19 of 20 in control
   * - open-clock bench (``make bench-open-clock``)
     - 11 of 11; with the line input register's next value left out (assertions compiled
       out), ``idle_busy`` fails on its stray line; with the reset hold left out, 11 of 11 fail

The open-clock bench is new: it runs each bench test beside a second copy of the top whose
root gates never close, driven by the same pins, and compares ports, control registers and
partition outputs every cycle. It stands outside the sign-off bench, which holds the design
once. Two bench cases were added for it: an idle core reset with an access in the first
cycle after it (without it, the hold check's reset exemption was never used), and a lone
stray line after idle.

The surviving control mutant (101) holds ``output_holding`` at 1 in the east hold, which
keeps the east gate open. No port shows it, so no bench of the ports can kill it. The
crossing from the APB side into the holds (``clock_force``'s next value takes the request's
data while ``access`` is set) was read as a qualified crossing: the request registers load
only while the request is low, and the existing 889 ps bound from pclk to clk covers the
new paths. The sign-off crossing check could not run on the synthesised netlist, since it
needs the partitions' final views, and it has not run. The top has not been placed or timed
with the holds.

The top was then synthesised, placed and scanned on the placed abstracts of the slice and
of the reference combine (``make place-txg_top scan-txg_top``, four threads, beside the
combine's route). Its tree needs the partitions' final views, so that is as far as it goes:

.. code-block:: text

   3_place.log  cells 47548, cell area 8958.9 um2, taps 126.8 um2, macros 57278.6 um2, core 82374.7 um2
   3_place.log  worst slack max 22.6
   3_place.log  placement run time 643 s
   3_scan.log   15344 flops in 41 chains, longest 383, chain links 59912 um, 217 long links buffered
   3_scan.log   worst slack max 16.9

The slack is that of ideal clocks, which do not yet hold the gates 416 to 453 ps ahead of
the band registers. The holds stand in the west part's fence with the rest of the west
logic, and the H-tree stage does not yet place them beside their gates. The README's
picture is this placement.

Detailed route of the reference
-------------------------------

``make route-txg_combine`` (eight threads) was started at 01:15 from the repeated global
route. The CI run, the top's placement and the N17 checks ran beside it. The first three
iterations repeated run 28's, and the router then fell much faster than in run 25 on the
old floorplan (about 881 at the ninth iteration, 527 at the end):

.. code-block:: text

   5_route.log  iterations 0-7    52208  20586  18711  5413  2595  1678  1125  745
   5_route.log  iterations 8-16   548    461    223    175   117   95    64    40    37

The route ended at 25 violations after 21 iterations (about 2 h): 19 metal spacing (12 of
them to VSS), 5 shorts and 1 cut spacing. The ECO stage then found 33,027 of the 63,389 signal nets to route
again and left the route standing, as in run 26, so the final views are the detailed
route's:

.. code-block:: text

   5_route.log  [INFO DRT-0199]   Number of violations = 25.
   5_eco.log    Extracted, functional mode: setup WNS -98.1 TNS -2705.6 at SS, hold WNS 1.2 at FF (12.5 at SS)
   5_eco.log    Routed: 309 slew and 0 load violations
   5_eco.log    ECO: 33027 nets to route again, over a quarter of 63389 signal nets; the routed database stands as it is

Setup lost 87 ps from the global route's repaired -10.8 ps. The GDS and views were written,
and the sign-off run (``make signoff-txg_combine``, four jobs, 2,790 s) followed:

.. code-block:: text

   SIGNOFF FAIL txg_combine (not signed off): 21 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Run 26
     - Run 29
   * - routing markers
     - 542
     - 25 (19 spacing, 5 shorts, 1 cut spacing)
   * - DRC beyond the stock classes
     - 29
     - 2 (M4.S.1)
   * - LVS shorts
     - 11
     - 2
   * - setup at SS
     - -73.3 ps, 76 endpoints
     - -98.1 ps, 60 endpoints
   * - hold
     - -0.2 ps at FF, 1 endpoint
     - -13.2 ps at SS, 131 endpoints (rr3_data ports to g_response[3])
   * - slew pins at SS
     - 298
     - 306
   * - clock slew at TT
     - 111.4 ps
     - 88.3 ps

``record`` fails because runs/signoff.csv holds run 26's figures; it is written only by a
sign-off run with ``--record``, which was not made. The pending rows now give run 29's
figures. The misses left are those of a route that the ECO does not touch: the hold
buffers, slew repairs and setup repairs of the ECO stage need a reroute of their own nets
only, not the stage's choice between half the design and nothing.

Not run
-------

- The tries' global-route repairs and timing after them (tries c and d were stopped
  during their repairs).
- The top's tree, route and timing: they wait for the combine's final views. Placing each
  hold beside its gate is not yet in the flow.
- The crossing check on the holds.
