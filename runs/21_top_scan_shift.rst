Run 21: scan shift through the top
==================================

``scripts/scan_shift_sim.py txg_top`` simulates the top's final netlist with both
partitions' final netlists in Icarus and flushes a random pattern through all 111 chains
from the top's ports: the top's own 41 (40 on ``clk``, one on ``pclk``), eight in each slice
and 38 in the combine. Each chain shifts at its own clock with the other clock stopped, so a
flop on the wrong clock breaks its chain, and every clock gate's functional enable is held
low, so only ``scan_en`` opens the root gates and the partitions' gates. The length of each
chain is measured and must equal the scan stage's report.

The views were those of runs 15, 16 and 18.

.. code-block:: text

   scan_shift_sim: 104 clock gates held closed, so only scan_en opens them
   chain 0 (clk): 381 flops in the report, 381 measured, 0 of 256 bits wrong
   chain 40 (pclk): 56 flops in the report, 56 measured, 0 of 256 bits wrong
   chain 73 (clk): 371 flops in the report, 371 measured, 0 of 256 bits wrong
   scan shift: 111 passed, 0 failed
   scan_shift_sim: build/txg_top/6_final.v, 111 of 111 chains pass, 418 s, 3.6 GB peak, PASS

The check was seen to fail on three bad inputs:

.. code-block:: text

   --break-chain 7    chain 7 cut at u_lookup.matched_data[303]$_DFF_P_
                      chain 7 (clk): 381 flops in the report, no length fits, 145 of 256 bits wrong
                      110 of 111 chains pass ... FAIL
   --break-chain 50   chain 50 cut at u_slice1.fetched_data[66]$_DFF_P_
                      chain 50 (clk): 328 flops in the report, no length fits, 129 of 256 bits wrong
                      110 of 111 chains pass ... FAIL
   --break-gate u_gate_combine.u_icg
                      all 38 combine chains: no length fits, 256 of 256 bits wrong
                      73 of 111 chains pass ... FAIL

The slice (8 of 8) and the combine (38 of 38) still pass alone. The old bench drew each
pattern from one 32-bit random number, so the combine's chains 32 to 37 always shifted
zeros and were not really checked; the bench now draws every chain's bit.

The simulation has no delays, so it does not test hold in shift (flat timing does: run 19
read -45.2 ps at FF in shift mode). The 624 read-write collisions of the register-file
models during shift are counted, not failed: random scan data reaches their enables and
addresses.
