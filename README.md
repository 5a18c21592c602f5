# Staghorn-TXG

Staghorn-TXG is the transmit checksum-and-segment gather engine of one 400GbE port of a
coherent-attach NIC. It takes large TCP sends over IPv4 or IPv6 as 128-bit descriptors,
receives their header and payload lines out of order from the fabric, sums and stores
every line once, and sends each job as MSS-sized segments with patched headers and
checksums on a 512-bit AXI4-Stream to the MAC, one 64-byte line a cycle. It is built in
ASAP7 at 1.125 GHz (889 ps) as a top level with its own logic and clock tree, four copies
of the slice partition (eight 128x64 register files each) and one combine partition (four
64x64 template stores): 36 macros in all.

![Placed top level](doc/images/txg_top_placed.png)

The picture is the placed top of run 18 (die 289.44 um square, band 129.6 um, 8 um
channels), drawn by `flow/pnr/picture.tcl` (`make picture`) as a placement-density map over
the partitions.

**The design is not signed off.** The slice is signed off (run 15, SIGNOFF PASS, 27
checks). The combine and the top are routed to GDS and have sign-off runs that fail (runs
16 and 18): the combine's detailed route is not converged, and at the top the root clock
gates' enables arrive about 350 ps after the gates' own clock, which no layout repair can
close in the frozen RTL. Flat timing across the hierarchy misses setup by 809.9 ps and hold
by 136.5 ps, and the routed H-tree's taps are 74.9 ps apart (run 19). The table gives what
has been measured and names the run (records in `runs/`).

RTL freeze starts at commit 9383d00 ("Make the RTL simulate in four states and freeze
it"). From there an RTL change needs a reason from a report, a review or a failing test.
The layouts of runs 09 to 12 were built from the commit before it, which differs in five
expressions (run 13).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | flat -809.9 ps (func SS); sign-off per level: slice +9.6 ps, combine -215.5 ps, top -802.5 ps | 19, 15, 16, 18 |
| Hold, SS and FF, 8 ps uncertainty | WNS >= 0 | flat -136.5 ps (func FF), -45.2 ps (shift FF); slice +10.8 ps, combine +2.4 ps, top -136.5 ps | 19, 15, 16, 18 |
| SLVT share, each level | <= 32% | slice 21.0%, combine 9.9%, top 10.7% | 19 |
| Starting utilization | slice 50%, combine 52% | 50.7%, 52.4% (final: slice 54.5%, combine 64.0%) | 19 |
| Plain channels between partitions | <= 12 um | 8.04 um | 19 |
| Tap arrival spread | 20 ps | 74.9 ps at SS, 56.5 ps at FF on the routed tree (miss); 18.4 ps in the H-tree stage's estimate | 18, 19 |
| Skew through the hierarchy | 100 ps | 198.4 ps at SS, 168.8 ps at FF (miss) | 19 |
| Insertion delay | 595 ps | 718.3 ps at SS (miss) | 19 |
| Hold buffers | < 8% of cell area | slice 2.78%, combine 6.55%, top 7.85% | 19 |
| Idle power | <= 15% of full load | 2.5% (3.6 of 147.0 mW of standard-cell power) | 19 |
| Static IR drop per rail | 2.5% (top 1.5%, partitions 1.0%) | slice 0.68%, combine 0.65%; top 8.0% VDD and 13.8% VSS (miss) | 15, 16, 18 |
| Stream rate (locked goal) | >= 99 beats per 100 cycles | 100 | bench `workload`, CI |
| Last line to first header beat | <= 24 cycles | 24, no margin | 19, every bench run |
| Control outputs known after reset (Icarus) | no unknown sample | 0 unknown samples | 19 |
| Placed cells | about 111,000 | slice 20,564 (four copies), combine 63,606, top 62,307: 208,169 in all | 15, 16, 18 |
| Coverage | 90% lines and branches | 100% lines, 99.78% branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 20 of 20; slice 30 of 30, 19 of 20 | CI, 17 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a run that
ends in SIGNOFF PASS signs a level off. The flow uses Yosys (with its built-in
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian
package `rumur`).

## Use

`build/` holds every generated file. Point it at a cache folder before the first run
(`ln -s /var/cache/NAME/build build`), or let make create it.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage on the top; the self-test of the project's own scripts; synthesis of every level; the slice through placement with its checks; the early sign-off of every level; the floorplan check |
| `make synth report` | synthesis of every level and the cell-count report |
| `make place-txg_slice` (and `txg_combine`, `txg_top`) | floorplan, pins, macros, power grid and placement, one checkpoint a stage |
| `make final-txg_slice` (and `txg_combine`) | scan, clock tree, global and detailed route, ECO, GDS, LEF, netlist, SPEF and a Liberty view per corner |
| `make scan-sim-txg_slice`, `make signoff-txg_slice` (and `txg_combine`) | the scan shift simulation, and the sign-off run of the level |
| `make scan-txg_top htree-txg_top repair-txg_top` | the top's scan stitching, H-tree with its tap report, and repair of its own paths against the partitions' final views |
| `make global-route-txg_top route-txg_top final-txg_top`, `make signoff-txg_top` | the top's global and detailed routing, its GDS with the partitions merged, netlist and SPEF, and its sign-off run |
| `make handoff` | every level's views (GDS, netlist, SPEF, SDC, and for the partitions LEF and Liberty) in `build/handoff/LEVEL/` |
| `make groute-txg_top`, `make picture` | the top's global-route trial, and the layout picture |
| `make signoff` | every level to GDS and its sign-off run, then the project's own scripts (hours; run nothing else beside it, since a sign-off run of a level takes up to 36 GB) |
| `make check-targets`, `make check-selftest` | the project's own target scripts and flat timing, and each of them on its bad input |
| `make model` | the Murphi models of the credit protocol and the sum-table fold (outside CI) |
| `make bench` | design and bench checks alone |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `top/`, `slice/`, `combine/` |
| `sim/` | the project's own simulation models of the two register-file macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its test, the case generator and the Murphi models |
| `tests/` | directed cases written by `model/make_cases.py`, the bad inputs of the target scripts, and the scan shift and four-state benches |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan, scan shift simulation, and `targets/` for the targets and flat timing |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Top timing: the root clock gates' enables come from band registers and from the
  combine's `ob_valid`, about 350 ps after the gates' own clock (the partitions' latency),
  so setup misses by up to 802.5 ps at the gates. The enables are combinational in the
  frozen RTL; a registered enable term, or a shorter partition latency, is needed.
- Top clock: the router reshaped the H-tree, so its taps are 74.9 ps apart once routed
  against 18.4 ps estimated; its trunk, bar and legs need fixed wires, or the taps matching
  again on the routes. Its double-width rule breaks the deck's width rules on M6 and M7
  (an even multiple of the minimum width), so it needs three times the width. `pclk` has
  no tree. Skew through the hierarchy (198.4 ps) and
  insertion delay (718.3 ps) follow from both.
- Top layout: IR drop 8.0% on VDD and 13.8% on VSS at the slices; the `rd_` and `tx_` pins
  on M6 share tracks with the M6 straps (46 router markers, 66 supply shorts, 2 LVS
  shorts); 1,110 slew pins, mostly long scan links; hold repair stopped at its buffer limit
  (7.85% of cell area); no shift simulation of the top's own chains; no LEF or Liberty view
  of the whole block.
- Combine: the detailed route is not converged (5,170 markers after four iterations; M2
  and M3 at 71% and 72% of global-route capacity, final utilization 64.0% from 52.4%). The
  hold repair at global route moves cells up to 18 um and undoes the setup repair, so
  setup is -215.5 ps on the extracted wires, and the ECO stage does not repair a route with
  over 2,000 marked nets (design review N14).
- The register match against the RTL (`rtl`) fails at the combine and the top: synthesis
  maps unpacked arrays to flip-flops without names, and merges the reset pipeline's
  per-destination registers that the RTL keeps apart (design review N12).
- The tap-spread script judges the H-tree stage's report, made on estimated wires; it
  should read a report of the routed tree.
- Size: about 208,000 placed cells against about 111,000 (design review N4).
- The latency from a segment's last line to its first header beat is 24 cycles, the limit
  (design review N3).
- The merge's line-free queue keeps a second entry that never fills (design review N8).
- A slice mutant (the rotator's `coarse_valid` without reset) survives: a reset of at least
  two cycles clears it before any request, and the interface asks for eight (design
  review N13).
