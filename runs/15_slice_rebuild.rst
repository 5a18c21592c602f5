Run 15: the slice rebuilt from its pins to sign-off
====================================================

We rebuilt the slice from a new 2_2_pins.odb with the new scan stitching, the 330 ps latency target, the rr_valid budget of 712 ps
and eight routing threads. The ECO stage (flow/pnr/eco.tcl) was rewritten to close the four
sign-off misses of run 14, and make signoff-txg_slice then judged the result.

Commands, from the checkout:

.. code-block:: text

   make build/txg_slice/5_route.odb              (21:36 to 22:05, 2_3_macros to 5_route)
   make final-txg_slice                          (three times: ECO A, B and C below)
   make signoff-txg_slice                        (scan shift simulation, signoff run -j 4)
   signoff run -j 4 signoff/txg_slice.toml --only routing
   signoff run -j 4 signoff/txg_slice.toml --only lvs,routing,electrical   (after the pending rows went)


Stages
------

Placement: utilization 52.6%, SLVT 19.9% of cells. Scan: 8 chains of 327 and 328 flops, no
clock gates in the slice, 512 macro tie cells moved beside their pins.

Clock tree (4_cts.log):

.. code-block:: text

   Tree as built: mean latency 175.0 ps at SS
   Insertion delay: 5 buffers at the root, mean latency 327.7 ps at SS
   clock SS: registers mean 328.1 ps, 320.6..340.9 (skew 20.3), 1135 port registers 320.6..333.1
   clock SS: 16 macro clock pins 295.9..302.5, lead 25.6..32.3 ps
   [INFO RSZ-0032] Inserted 739 hold buffers.
   hold buffers: 2.0% of cell area
   Functional mode: setup WNS 29.2 TNS 0.0 at SS, hold WNS 3.4 at FF (10.0 at SS)


Global route (5_1_groute.log): no overflow this time (GRT-0096 total 0, 232,084 um), 36 repair
buffers and 155 hold buffers, 169 s.

.. code-block:: text

   Global route after repair: setup WNS 24.4 TNS 0.0 at SS, hold WNS 6.0 at FF (10.0 at SS)


Detailed route (5_route.log), ten iterations in 19.5 minutes at eight threads, peak 13.8 GB:

.. code-block:: text

   violations by iteration: 7347 1327 999 35 8 8 4 4 4 4
   router violations 4, antenna violations 0
   clock SS: registers mean 328.4 ps, 319.3..344.6 (skew 25.3), 1135 port registers 319.6..335.1
   Extracted, functional mode: setup WNS 29.5 TNS 0.0 at SS, hold WNS 3.6 at FF (9.4 at SS)


The four markers are two nets (net2563, net2574) shorting on M4 to the obstruction and VSS pin
end of register file 4 at its pin edge (x 78.71 to 78.85 um, y 44.4 and 45.9 um).

Causes and fixes
----------------

Router markers and LVS shorts. The ECO of run 09 did not route anything globally. In a new
session global_route -start_incremental / -end_incremental has no routes to start from; on the
run 09 database it reported "GRT-0014 Routed nets: 0" and "Total wirelength: 0 um". The nets
whose wires it destroyed were then routed by the detailed router on their old guides, which
still crossed register files 2 to 4 on M2 and M4, so the same 26 markers came back. The global
route of run 09 had put them there: the congestion report shows the crossings as overflow on
capacity-0 gcells inside the files' bodies (for example net4042 at 74.67, 48.45 um, "capacity:0
usage:1"), accepted because the channels between files were full. A plain global_route in the
ECO session routes exactly the nets without wires, on an otherwise empty grid. On the run 09
database, with the 16 marked or crossing nets unwired, it routed 16 nets and none of their
guides crossed a file any more, with and without routing obstructions on M2 to M4 over the
files' bodies. The bodies already read capacity 0, so the obstructions added nothing, and the
ECO does without them. It now:

- reads the nets of the last markers, and every signal or clock net with a guide on a layer that
  a macro obstructs, inside the macro's outline less one gcell (0.57 um) on every side;
- destroys their wires together with those of the repaired nets, runs a plain global_route, and
  checks the new guides again ("Rerouted nets whose guides cross a macro: 0");
- routes in detail as before (eight iterations at most).

Slew. The route stage repairs slew on global-route estimates. After extraction 14 pins broke the
320 ps limit at SS (run 14: 58 pins, worst 385 ps). All sit on long nets from the fetched-data
registers near the files to the rotator, for example _01892_ from fetched_data[1] at (11, 32) to
_22450_ and _23681_ at (81, 32), and net3110 from (25, 36) to (135, 31). repair_design alone
does not mend them. Its estimate of a changed net takes the straight path (EST-0027, "no
estimated parasitics. Using wire load models"), and once it touches a net the extracted wires
are gone. In ECO A (split after repair_design) it left 4 pins at 332 to 336 ps after routing,
behind its own new buffer wire4377. The ECO now first puts a BUFx4 halfway between the driver
and the far loads that break the limit (5 nets, "Long wires split: 5"), and then runs
repair_design -slew_margin 20 (64 violations with the margin, 47 buffers in 58 nets). A
-max_wire_length of 60 um also cleared them on the run 09 database, but buffered 362 long
wires to do it.

Hold. Run 14's sign-off read 7.2 ps where the flow read 12.0. The SDC's port delays count from
the register nearest the mean clock arrival, chosen when the SDC is read. The flow read the SDC
before the SPEF, so on unannotated wires it chose fetched_rotation[2]/CLK at 126.3 ps at FF
against a mean of 132.6 ps. Sign-off reads the SPEF first and chose rr_data[306]/CLK at 132.6
ps. A session on run 14's database with the SPEF read first and FF alone gave hold 7.20 ps and
setup 3.53 ps, exactly sign-off's figures, and with SS and FF together 6.57 ps at FF. The ECO
now reads the SPEF ahead of the SDC.

rr_valid. Its 712 ps output budget leaves 29.9 ps of setup at SS after routing, and its hold at
FF was 3.8 ps (3.4 ps after the tree). repair_timing -hold could not buffer it:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |       0 |     140 |            0 |    +0.2% |   3.816 |   0.000 | rr_valid


The ECO now gives every endpoint left under the goal one BUFx2, ahead of the port's own buffer,
and keeps the fastest flavour that lifts hold past 11 ps with 12 ps of setup left on the
estimate. In ECO B the last condition was 5 ps, the RVT buffer was kept, and routing took 6.8 ps
more: setup at rr_valid ended at 2.1 ps. ECO C logged:

.. code-block:: text

   Hold left at rr_valid with BUFx2_ASAP7_75t_SL: hold 9.8 ps, setup 20.1 ps
   Hold left at rr_valid with BUFx2_ASAP7_75t_L: hold 10.7 ps, setup 16.1 ps
   Hold left at rr_valid with BUFx2_ASAP7_75t_R: hold 12.4 ps, setup 8.9 ps
   Hold left at rr_valid: BUFx2_ASAP7_75t_L kept


Sign-off reads rr_valid's setup at +9.6 ps at SS (func), the worst path of the slice.

Name clash. ECO B named the new buffers and nets alike (insert_buffer -buffer_name split
-net_name split gave an instance and a net both called split4377). The SPEF reader then took
the net's nodes for the instance's pins ("STA-1652 ... pin split4377:122 not found", over 1,000
times in each view's log). ECO C names them split_buffer/split_net and hold_left_buffer/
hold_left_net, and its logs have no such warning.

ECO runs
--------

.. code-block:: text

   ECO A: Long wires split: 0, ECO: 191 cells added, 405 nets rerouted
          violations by iteration: 1766 118 89 20 17 17 0
          Extracted: 4 slew violations, setup WNS 29.9 at SS, hold WNS 3.9 at FF, 616 s
   ECO B: Long wires split: 5, ECO: 193 cells added, 405 nets rerouted
          violations by iteration: 1785 145 80 5 5 0
          Extracted: 0 slew violations, setup WNS 2.1 at SS, hold WNS 11.9 at FF, 498 s
   ECO C: as B, with the BUFx2_L at rr_valid and the new names
          violations by iteration: 1785 145 80 5 5 0
          router violations after the ECO: 0
          Extracted: 0 slew and 0 load violations
          Extracted, scan_en free: setup WNS 9.4 TNS 0.0 at SS, hold WNS 10.9 at FF (12.0 at SS)
          Extracted, functional mode: setup WNS 9.4 TNS 0.0 at SS, hold WNS 11.9 at FF (12.0 at SS)
          clock SS: registers mean 328.7 ps, 319.3..346.9 (skew 27.6), 1135 port registers 319.3..335.2
          clock FF: registers mean 191.8 ps, 183.4..207.0 (skew 23.5), 1135 port registers 184.4..198.6
          hold buffers: 2.8% of cell area, 512 s


Sign-off
--------

.. code-block:: text

   scan_shift_sim: build/txg_slice/6_final.v, PASS (8 chains, 0 of 256 bits wrong each)
   (with --break-chain 3: chain 3 has 149 of 256 bits wrong, FAIL)
   SIGNOFF FAIL txg_slice (not signed off): 24 passed; failed: lvs, electrical, record; open: routing
   figures: ... cell_area_um2=2708.7 wire_length_um=1.988e+05 power_mw=84.439 period_ns=0.889
            setup_slack_ns=0.009586 hold_slack_ns=0.010819 timed_endpoints=12918


lvs and electrical failed only on their pending rows ("nothing fails under the pending row"),
which are removed. The routing check stopped on one tile ("openroad exited with -15") while the
machine was out of memory (see below); run again alone it found no marker and failed only on its
pending row, now removed too. record failed on the wire length (1.988e+05 um against the
recorded 2.0716e+05), since the layout is new; the figures are recorded by a run with --record.
gatesim passed (18 of 18).

.. code-block:: text

   Figure                              Run 14 (sign-off)        Run 15 (sign-off)
   Setup WNS, func, SS                 +3.5 ps                  +9.6 ps (rr_valid)
   Setup WNS, func, FF                 +160.6 ps                +78.7 ps
   Hold WNS, func, FF / SS             +7.2 / +20.3 ps          +11.9 / +12.0 ps
   Hold WNS, shift, FF / SS            +7.2 / +20.3 ps          +10.8 / +12.0 ps
   Register mean latency, SS           210.4 ps                 328.7 ps
   Register skew, SS                   47.8 ps                  27.6 ps
   Port registers, SS                  201.1 to 219.4 ps        319.3 to 335.2 ps
   Port skew (sign-off)                9.3 ps                   9.4 ps
   Hold buffers, share of cell area    2.4%                     2.8% (1,035 cells)
   SLVT share of cells                 n/m                      21.0% (4,318 of 20,564)
   Utilization (sign-off)              54.4%                    54.5%
   Cell area                           2,699.7 um2              2,708.7 um2
   Router markers                      26                       0
   LVS shorts                          2                        0
   Pins over the slew limit, SS        58 (worst 385 ps)        0
   Power, IR drop                      84.6 mW, 0.69%           84.4 mW, 0.68%


Not done or not checked
-----------------------

- A full sign-off run after the pending rows were removed was not made; the three checks that had
  rows were run again with --only and pass.
- The record check fails until a run with --record takes the new figures.
- Sign-off's RTL step (yosys reading the RTL flat, rtl/read_verilog-written) grew to 35.7 GB. Beside
  the combine's detailed route (24 GB) the machine ran out of memory at about 22:56, and the kernel
  killed the combine's router (pid 31538, "Out of memory: Killed process 31538 (openroad.bin)").
  The combine's detailed route was run again (run 16). Sign-off runs now wait for the machine.
- The timing views were first written with the SDC read before the SPEF. On the ECO A database the
  fast view's clock-to-output arcs move by 5.6 ps (pc_tail_valid, 265.1 against 270.8 ps at the
  smallest load) when the SPEF is read first. flow/pnr/timing_model.tcl now reads the SPEF first,
  and the three views were written again.
- The four markers at file 4's pin edge after detailed routing went with the reroute. Their cause
  (an M4 pin 24 nm from the end of a VSS stripe of the file) is not addressed by any step.
