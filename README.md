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

The picture is the placed top of run 10 (die 289.44 um square, band 129.6 um, 8 um
channels), drawn by `flow/pnr/picture.tcl` (`make picture`) as a placement-density map over
the partitions.

**The design is not signed off.** The slice is signed off (run 15, SIGNOFF PASS, 27
checks). The combine is routed to GDS, but its detailed route is not converged (5,170
router markers after four iterations), and its sign-off run fails on routing, DRC, LVS,
setup (-215.5 ps at SS), slew and the register match against the RTL (run 16). The top is
placed, stitched, has its H-tree and is being routed. Flat timing, skew through the
hierarchy, insertion delay and power wait for the top's final views. The table gives what
has been measured and names the run (records in `runs/`).

RTL freeze starts at commit 9383d00 ("Make the RTL simulate in four states and freeze
it"). From there an RTL change needs a reason from a report, a review or a failing test.
The layouts of runs 09 to 12 were built from the commit before it, which differs in five
expressions (run 13).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | slice +9.6 ps (sign-off); combine -215.5 ps (sign-off, unconverged route, no ECO); top +23.4 ps placed, ideal clocks | 15, 16, 10 |
| Hold, SS and FF, 8 ps uncertainty | WNS >= 0 | slice +10.8 ps (sign-off, shift at FF); combine +2.4 ps at FF (sign-off); top not yet routed | 15, 16 |
| SLVT share, each level | <= 32% | slice 21.0%, combine 9.9% (final); top 7.2% placed | 15, 16, 10 |
| Starting utilization | slice 50%, combine 52% | 50.7%, 52.4% at the floorplan checkpoint (final: slice 54.5%, combine 64.0%) | 15, 16 |
| Plain channels between partitions | <= 12 um | 8.04 um, measured on the top's database | 10 |
| Tap arrival spread | 20 ps | 22.3 ps at SS, 19.4 ps at FF, against the partitions' placement views (miss) | 12 |
| Skew through the hierarchy | 100 ps | not measured (flat timing needs every level's final netlist); inside the routed slice 47.8 ps | 09 |
| Insertion delay | 595 ps | not measured flat; both partitions are clocked 330 ps after their pin (slice 328.7 ps, combine 351.1 ps routed), H-tree to the slice gates about 190 ps at SS | 15, 16, 12 |
| Hold buffers | < 8% of cell area | slice 2.8%, combine 6.6%; top not repaired | 15, 16 |
| Idle power | <= 15% of full load | not measured: needs the final netlists | |
| Static IR drop per rail | 2.5% (top 1.5%, partitions 1.0%) | slice 0.68%, combine 0.65% (sign-off); top not measured | 15, 16 |
| Stream rate (locked goal) | >= 99 beats per 100 cycles | 100 | bench `workload`, CI |
| Last line to first header beat | <= 24 cycles | 24, no margin | bench, every run |
| Control outputs known after reset (Icarus) | no unknown sample | 0 unknown samples | 13 |
| Placed cells | about 111,000 | 20,564 per routed slice, 63,606 in the routed combine, top 43,529 synthesised; about 189,000 in all | 15, 16, 13 |
| Coverage | 90% lines and branches | 100% lines, 99.78% branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI, 13 |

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

- Combine: the detailed route is not converged (5,170 markers after four iterations; M2
  and M3 at 71% and 72% of global-route capacity, final utilization 64.0% from 52.4% at
  the floorplan). The hold repair at global route moves cells up to 18 um and undoes the
  setup repair, so setup is -215.5 ps on the extracted wires, and the ECO stage does not
  repair a route with over 2,000 marked nets. Its tree is 351 ps once routed (79 ps of
  skew). The register match against the RTL (`rtl`) fails on registers that synthesis maps
  from unpacked arrays without names (design review N12).
- Top: routing, hold repair against the partitions' final views, the finish stage and the
  sign-off run are in progress; the tap spread of run 12 (22.3 ps at SS) was measured
  against placement views.
- Flat timing, skew through the hierarchy, insertion delay and power are scripted
  (`make check-targets`) and wait for the top's final netlist and SPEF.
- Size: about 189,000 placed cells against about 111,000 (design review N4).
- The latency from a segment's last line to its first header beat is 24 cycles, the limit
  (design review N3).
- The merge's line-free queue keeps a second entry that never fills (design review N8).
- A slice mutant (the rotator's `coarse_valid` without reset) survives: a reset of at least
  two cycles clears it before any request, and the interface asks for eight (design
  review N13).
