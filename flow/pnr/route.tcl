source [file dirname [info script]]/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1

# The stage runs in two steps with a checkpoint between them: global routing
# with its repairs (ROUTE_STEP global, 5_1_groute.odb), then detailed routing
# and fill (ROUTE_STEP detail, 5_route.odb).
set step $::env(ROUTE_STEP)
load_corners [dict get {global 4_cts.odb detail 5_1_groute.odb} $step] {SS FF}
set_flow_dont_use
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M5

set block [ord::get_db_block]

if {$step eq "global"} {
  # GLOBAL ROUTE
  # The specification's partitions route on M5 at most. Signals use M2 to M5,
  # M1 serves the cells' own pins only.
  # The register files' pins sit on their edge inside the M1 to M4 obstruction,
  # so every pin's grid cell reads as overflowed (capacity 0) though the pin is
  # reached from the channel. That overflow cannot be routed away, and the
  # router goes on to detailed routing with it, which judges the real access.
  # Clock nets keep to M4 and M5, whose resistance the tree was built for
  # (set_wire_rc -clock on M5). On the lower layers the tree comes out 30 ps
  # later with 56 ps of skew, and the register files lose their lead.
  set_global_routing_layer_adjustment M2-M5 0.25

  # The tree's root nets carry the builder's double-spacing rule. Where the
  # router cannot clear its overflow it drops such a rule one congested net at a
  # time and repeats its extra iterations, which takes the combine's 77 gated
  # trees past half an hour without an end. The rules go before routing.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "Clock nets without their non-default rule: $ndr_nets"
  pin_access
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build/5_route_congestion.rpt
  estimate_parasitics -global_routing
  report_corner_slack "Global route"

  # REPAIR ON GLOBAL ROUTES
  # Wire lengths are now those of the guides. Repaired nets and moved cells are
  # routed again before detailed routing. Hold is repaired first, since
  # legalizing the combine's hold buffers moves cells far enough to undo a
  # setup repair made before them. Setup is then repaired on the legal
  # placement and its routes.
  free_scan_enable
  repair_design
  repair_timing -hold -hold_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_route_congestion_hold.rpt
  estimate_parasitics -global_routing
  report_corner_slack "Global route after hold repair"
  repair_timing -setup -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  hold_scan_enable
  report_corner_slack "Global route after repair"

  # ANTENNAS
  # The kit's technology LEF has no antenna rules today, so the check is expected
  # to find nothing. Should it find a violation, jumpers repair it.
  set antenna_violations [check_antennas -report_file $build/5_route_antenna_groute.rpt]
  if {$antenna_violations} {
    repair_antennas -jumper_only -iterations 3
    check_placement -verbose
  }

  write_stage 5_1_groute.odb
  puts "global routing run time [expr {[clock seconds] - $start}] s"
  exit
}

# DETAILED ROUTE
# The router's last markers sit where a global route crossed a register file,
# and its late iterations do not clear them. Routing stops after ten
# iterations, and the ECO stage routes the marked nets again, globally too.
# The combine's first iterations leave tens of thousands of violations, mostly
# on M2 to M4 (run 16). Its pass runs twenty, so that the ECO stage gets fewer
# than its limit of marked nets.
set iterations [dict get {txg_slice 10 txg_combine 20} $level]
detailed_route \
  -output_drc $build/5_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $iterations \
  -verbose 1
set antenna_violations [check_antennas -report_file $build/5_route_antenna.rpt]

# FILL
# Plain filler cells close every row gap, so the wells and rails run through.
# Each threshold flavour has its own filler, since the implant layers must
# not change within a row (DPL-0050 with the RVT fillers alone).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_stage 5_route.odb

# REPORT
# Parasitics are extracted from the routed wires after the checkpoint, since
# extraction drops the router's patches.
proc drc_count {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $report
  }
  return $count
}
extract_routed $build/5_route.spef {SS FF}
puts "=== $level routing"
puts "router violations [drc_count $build/5_route_drc.rpt], antenna violations $antenna_violations"
report_clock_figures {SS FF}
report_hold_share
free_scan_enable
report_corner_slack "Extracted, scan_en free"
hold_scan_enable
report_corner_slack "Extracted, functional mode"
report_checks -path_delay max -scenes SS -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes FF -digits 1
puts "routing run time [expr {[clock seconds] - $start}] s"
