Run 33: the top rebuilt on full-outline partition abstracts (to global route)
===========================================================================

From commit 4be3aa4, ``make -j2 global-route-txg_top`` (the partitions' macro checkpoints
held back by ``-o``) wrote both partitions' placed abstracts with the new writer, ran
their ECO and finish stages again (their scripts had changed), and rebuilt the top from
its floorplan. The partitions repeated run 31: the slice's ECO ended at 0 router markers,
0 slew pins, setup +11.2 ps and hold +11.6 ps at FF; the combine's ECO left its route
standing (17,231 of 62,073 nets). The top's tree and repair stages gave run 31's figures
(10,970 hold buffers, 7.8% of cell area, setup -50.2 ps and hold -41.0 ps at FF after
repair), so the abstracts' wider obstructions changed nothing before routing. Its global
route:

.. code-block:: text

   5_1_groute.log  Total          4314685       1461936           33.88%             5 /  6 / 741
   5_1_groute.log  Global route, func SS: setup WNS -96.5 TNS -24151.2, hold WNS -47.6 TNS -8614.8
   5_1_groute.log  Global route, func FF: setup WNS 162.6 TNS 0.0, hold WNS -69.1 TNS -35680.2
   5_1_groute.log  tap spread at SS: 18.0 ps (gate clock pins, 112.3..130.3)
   5_1_groute.log  tap spread at FF: 9.4 ps (gate clock pins, 76.3..85.7)
   5_1_groute.log  clock FF: 15288 registers mean 319.9 ps (288.8..384.9), 1262 port registers 288.8..384.9, at most 65.0 ps from the mean

Against run 31's global route the worst setup is 45.9 ps better (-142.4 ps) but TNS is 15
times larger (-1,595.5 ps), with the output stage's read selects now worst (-96.5 ps) and
the east gate's enable next (-85.9 ps); hold at FF is 37.8 ps better (-106.9 ps), the
overflow 741 against 680, and the taps 18.0 ps apart at SS, under the 20 ps target. The
routing resources changed only where the slice's abstract now blocks M1 to M5 over its
edge strips, so these differences are mostly the global router's variation on one
placement (see run 32's trial, where two global routes of one tree differed by 8.6 ps in
tap spread); the paths were not read. The detailed route was started after this record.
