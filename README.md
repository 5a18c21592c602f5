# Staghorn-TXG

Staghorn-TXG is the transmit checksum-and-segment gather engine of one 400GbE port of a
coherent-attach NIC. It takes large TCP sends over IPv4 or IPv6 as 128-bit descriptors,
receives their header and payload lines out of order from the fabric, sums and stores
every line once, and sends each job as MSS-sized segments with patched headers and
checksums on a 512-bit AXI4-Stream to the MAC, one 64-byte line a cycle. It is built in
ASAP7 at 1.125 GHz (889 ps) as a top level with its own logic and clock tree, four copies
of the slice partition (eight 128x64 register files each) and one combine partition (four
64x64 template stores): 36 macros in all.

![Routed top level](doc/images/txg_top_routed.png)

The picture is the final database of the top in run 37 (die 287.28 um square, the ECO's
route, which is the hand-off): the top's own wires on M6 (horizontal) and M7 (vertical)
over the four slices and the combine, supply grid hidden. The placed top of run 34 is
`doc/images/txg_top_placed.png`, a placement-density map. Both are drawn by
`flow/pnr/picture.tcl` (`make picture`).

**The design is not signed off.** The slice is signed off (SIGNOFF PASS, run 35). The
combine is routed to GDS with no router marker; its sign-off run ends SIGNOFF OPEN on
setup, hold, slew, clock slew and the record, with routing, DRC and LVS passing, and
`scripts/layout_rules.py` finds no marker beyond the stock rules on its whole GDS (run 38).
The top carries the RTL's reset mends (`tx_tlast` cleared with `tx_tvalid` at a core
reset, the APB response held under its acknowledge). Its ECO, which routes every net again
on the route stage's guides, ends with no router marker, setup -83.4 ps at SS and hold
-42.9 ps at FF on its extracted route. Its sign-off run on that database (run 37) ends
SIGNOFF FAIL on a pending row of slack whose item passes and which `signoff/pending` no
longer holds; open are slack (setup -83.4 ps at SS, hold -42.9 ps at FF), port register
skew at SS (47.8 ps against 44.45 ps), slew (48 pins), IR drop, levels (the combine's own
run is OPEN) and the record; DRC, LVS, the macros check, the routing check and the
register match against the RTL pass. See Open items. The figures below name the run that
made them, and the run records in `runs/` give the history.

RTL freeze starts at commit 9383d00 ("Make the RTL simulate in four states and freeze
it"). From there an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | WNS >= 0 | flat -105.0 ps (func SS), +139.9 ps (func FF); sign-off per level: slice +11.4 ps, combine -98.1 ps, top -83.4 ps | 37, 35, 38, 37 |
| Hold, SS and FF, 8 ps uncertainty | WNS >= 0 | flat -37.7 ps (func FF), -31.9 ps (func SS), -33.5 ps (shift FF); slice +11.5 ps, combine -13.2 ps (SS), top -42.9 ps (FF) | 37, 35, 38, 37 |
| SLVT share, each level | <= 32% | slice 20.6%, combine 11.5%, top 11.1% | 37 |
| Starting utilization | slice 50%, combine 52% | 50.8%, 52.3% (final: slice 54.9%, combine 63.4%, top 82.1%) | 37 |
| Plain channels between partitions | <= 12 um | 8.04 um | 37 |
| Tap arrival spread | 20 ps | 15.3 ps at SS, 7.2 ps at FF on the extracted detailed route (the report judged); 16.6 and 7.1 ps in flat timing of the final databases, whose tree the ECO routes again | 35, 37 |
| Skew through the hierarchy | 100 ps | 149.3 ps at SS, 119.5 ps at FF (miss) | 37 |
| Insertion delay | 595 ps | 592.3 ps at SS, at `u_output_stage.g_entry[4].stored[139]` | 37 |
| Hold buffers | < 8% of cell area | slice 3.32%, combine 5.56%, top 7.82% (the top's ECO leaves hold out at the buffer limit with hold unmet) | 37 |
| Idle power | <= 15% of full load | 2.5% (3.573 of 140.330 mW of standard-cell power) | 37 |
| Static IR drop per rail | 2.5% (top 1.5%, partitions 1.0%) | slice 0.68%, combine 0.47%; top 1.92% VDD and 2.12% VSS (miss) | 15, 38, 37 |
| Stream rate (locked goal) | >= 99 beats per 100 cycles | 100 | bench `workload`, CI |
| Last line to first header beat | <= 24 cycles | 24, no margin | 37, every bench run |
| Control outputs known after reset (Icarus) | no unknown sample | 0 unknown samples in 673 clk and 56 pclk samples | 37 |
| Placed cells | about 111,000 | slice 20,697 (four copies), combine 61,837, top 61,628: 206,253 in all (final databases; taps, filler and decap cells aside) | 37 |
| Coverage | 90% lines and branches | 100% lines, 99.78% branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; slice 30 of 30, 19 of 20 | 29, 17 |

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
| `make ci` | the test command: lock, design, bench, mutants and coverage on the top; the open-clock bench; the self-test of the project's own scripts; synthesis of every level; the slice through placement with its checks; the early sign-off of every level; the floorplan check |
| `make synth report` | synthesis of every level and the cell-count report |
| `make place-txg_slice` (and `txg_combine`, `txg_top`) | floorplan, pins, macros, power grid and placement, one checkpoint a stage |
| `make final-txg_slice` (and `txg_combine`) | scan, clock tree, global and detailed route, ECO, GDS, LEF, netlist, SPEF and a Liberty view per corner |
| `make scan-sim-txg_slice`, `make signoff-txg_slice` (and `txg_combine`, `txg_top`) | the scan shift simulation (at the top, all 111 chains through its ports on every level's final netlist), and the sign-off run of the level |
| `make scan-txg_top htree-txg_top repair-txg_top` | the top's scan stitching, H-tree with its tap report, and repair of its own paths against the partitions' final views |
| `make global-route-txg_top route-txg_top eco-txg_top final-txg_top` | the top's global and detailed routing, its ECO, its GDS with the partitions merged, netlist, SPEF, LEF and a Liberty view per corner |
| `make handoff` | every level's views (GDS, netlist, SPEF, SDC, LEF and Liberty) in `build/handoff/LEVEL/` |
| `make groute-txg_top`, `make picture` | the top's global-route trial, and the placed and routed layout pictures |
| `make signoff` | every level to GDS and its sign-off run, then the project's own scripts and the layout rules on the whole die (hours; run nothing else beside it, since a sign-off run of a level takes up to 36 GB) |
| `make check-targets`, `make check-selftest` | the project's own target scripts and flat timing, and each of them on its bad input |
| `make check-layout-rules` (or `layout-rules-txg_combine` and the others) | on each level's whole GDS (`scripts/layout_rules.py`): spacing on M1 to M7, gaps at line ends on M1 to M3 included; bends on M4 to M7; via spacing, V1 to V3 at 18 nm only and V4 to V6 at their rules. Widths, areas, enclosures and the other via rules are left to sign-off's DRC, which checks a sample of a large die's windows, and to the router. The line-end rules that a stock block breaks are counted and not judged |
| `make model` | the Murphi models of the credit protocol and the sum-table fold (outside CI) |
| `make bench` | design and bench checks alone |
| `make bench-open-clock` | the bench's runs beside a copy of the top whose root gates never close, compared register by register |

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
| `scripts/` | the project's own checks: floorplan, scan shift simulation, the layout rules on the whole die (`layout_rules.drc` and its runner), and `targets/` for the targets and flat timing |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Top layout (runs 34 to 37): the top is placed with shared cells driven only from the
  east in the east part, and with a buffer beside the registers of any clock leaf more than
  60 um from its driver; its global route has 751 overflow. The ECO stage clocks the
  ungated tree's registers in the east part from a twin of the ungated buffer on the east
  bar end, through delay buffers matched to the port registers' mean; splits long wires;
  repairs slew and setup on the extracted route; moves the buffer of an input port on a
  path with under 20 ps of setup slack beside its pin and sizes such an output port's
  buffer; gives the changed nets new global routes and routes every net again, the H-tree's
  included, on the route stage's guides; and keeps the routed database where its own route
  is worse. Its route (run 37) has no router marker and 831,712 um of wire. The top was built on the
  combine's GDS of run 34, and its finish stage and sign-off run have not been made with
  the combine's present GDS (run 38).
- Top timing (run 37): setup misses by 83.4 ps at SS (28 endpoints at sign-off) at
  `u_apb_bridge.response_rdata[16]` from the combine's `ob_valid` (-105.0 ps in flat
  timing), then at the descriptor port's held-data registers (-39.5 ps on the ECO's
  extracted route; the paths were not read) and the root gates' hold registers in
  `u_clock_control` (-21.8 ps), which are clocked on the ungated branch some 500 ps after
  the gates. Hold misses by 42.9 ps at FF at the line port's input registers from
  `rd_data`, and by 31.9 ps at SS, with the hold buffers at 7.82% of cell area against 8%,
  so the ECO leaves hold out. Allowing the kit's HB delay cells in the hold repair closes
  hold at the repair stage but takes 10.5% of cell area and 69 ps of setup at global route
  (run 32). An incremental detailed route on the routed top stops with DRT-1231 at an
  untouched register even for one changed net (run 36), so the ECO routes every net again.
  The ECO does not move `desc_valid`'s buffer to its pin: the buffer belongs to the west
  part's fence, and the legaliser puts it back (run 37). Slew: 48 pins over the limit at
  SS. A control mutant of the holds survives (mutant 100 in run 35, `output_holding` stuck
  at 1 in the east hold).
- Top clock (run 37): skew through the hierarchy is 149.3 ps at SS (the slices' register
  files from 443.0 ps, the top's registers up to 592.3 ps) against 100 ps; insertion is
  592.3 ps against 595 ps. The port registers spread 47.8 ps at SS against 44.45 ps (3 of
  1,293 over, the latest an output-stage register at 588.2 ps against the mean 540.4 ps)
  and stay within the limit at TT and FF. `tx_tvalid`'s register, the ungated tree's only
  register in the east part, is clocked from the east bar end through 14 delay buffers
  (580.6 ps at SS, 36.1 ps after the port registers' mean). The taps are 15.3 ps apart at
  SS and 7.2 ps at FF in the route stage's report, which the target script judges; the ECO
  routes the tree again, and flat timing of the final databases reads 16.6 and 7.1 ps.
- Top supply (run 37): static drop is 1.92% on VDD and 2.12% on VSS against 1.5%.
- Combine timing (runs 28, 29 and 38): with the template stores stacked in two pairs at the
  west edge the global route overflows 885, about 40 of it at the stores and the rest in a
  column 60 to 110 um from the west edge, where the read data of the north and south slices
  meets and turns east. The partition has only M2 and M4 for those east-west wires, and
  synthesis pairs a west and an east slice in each of a bit's pick gates, so every bit
  crosses the middle three times; keeping the two sides apart needs the files out of the
  read bits' columns (run 29). After the global-route stage's repairs setup is -10.8 ps
  (TNS -20.9 ps) and hold +9.7 ps at FF on the guides. The detailed route (21 iterations,
  1 h 32 min at eight threads) ends at 25 markers, with setup at -98.1 ps, hold +1.2 ps at
  FF and 309 slew pins. Its ECO's repair round would route 17,231 of 62,073 nets again, and
  a full ECO route does not converge on it (run 26), so the stage runs no repair round when
  more than a quarter of the nets would be routed again: it mends the route's markers
  alone (marker round), and the combine's timing and slew misses stand until it is routed
  anew. Its sign-off run reads setup -98.1 ps and hold -13.2 ps at the rr3_data ports, 306
  slew pins and 88.3 ps of clock slew at TT (run 38). The tree stage puts in 5,635 hold
  buffers (4.0% of cell area, run 38; design review N14).
- Layout rules: `scripts/layout_rules.py` has not been run on the slice's or the top's GDS.
  It counts and does not judge three line-end rules (M1.S.2, M1.S.4-5, M3.S.2), which the
  flow's own gcd design for asap7 breaks too; the combine's GDS has 18,050 markers of them
  (run 38).
- A sign-off run of the slice takes up to 39 GB at four jobs and one of its checks more
  than 15 GB alone, so it cannot run beside a combine route (run 25).
- The register match against the RTL (`rtl`) passes on the synthesised netlists of all
  three levels (run 20) and on the final netlists of the combine (run 38) and the top (run
  37).
- The ECO stages repeat each other (`flow/pnr/eco.tcl` and `flow/pnr/top_eco.tcl`). Only
  the top's routes every net again and keeps the routed database where its own route is
  worse; the partitions' stage routes the changed nets incrementally (or, over its limit,
  only the nets of its marker round) and keeps the result of its slew round without a
  comparison (left unchanged, since the partitions' layouts are signed off or standing on
  it).
- Size: the placed cells (targets table) are about twice the specification's 111,000
  (design review N4).
- The latency from a segment's last line to its first header beat is 24 cycles, the limit
  (design review N3).
- The merge's line-free queue keeps a second entry that never fills (design review N8).
- A slice mutant (the rotator's `coarse_valid` without reset) survives: a reset of at least
  two cycles clears it before any request, and the interface asks for eight (design
  review N13).
