source [file dirname [info script]]/top_views.tcl
source [file dirname [info script]]/tap_report.tcl
set start [clock seconds]
set ::clock_tree_built 1

# The stage runs in two steps with a checkpoint between them: global routing
# (ROUTE_STEP global, 5_1_groute.odb), then detailed routing and fill
# (ROUTE_STEP detail, 5_route.odb), so that detailed routing starts again from
# the global routes.
set step $::env(ROUTE_STEP)
load_top [dict get {global 4_repair.odb detail 5_1_groute.odb} $step]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

if {$step eq "global"} {
  # GLOBAL ROUTE
  # The partitions' abstracts block M1 to M5 over each partition, so signals
  # cross them on M6 and M7 only. The H-tree nets keep their wide rule.
  # The builder's rules on the band parts' trees go before routing, as at the
  # partitions, where the router stalled dropping them one congested net at a
  # time.
  set_global_routing_layer_adjustment M2-M7 0.25

  # Left to themselves, the guides crowd the band parts' M2 and M3, among the
  # cells' pins and the grid's M2 to M5 via stacks, while M6 and M7 stay
  # nearly empty, and the router's markers gather there (run 18). The band
  # parts keep half of M2 and M3 free for pin access, so that wires through
  # them go up.
  set dbu [$block getDbUnitsPerMicron]
  foreach side {west east} {
    set area [lindex [[$block findRegion top_$side] getBoundaries] 0]
    set box [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {expr {double($value) / $dbu}}]
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 0.5
    }
  }

  set cleared 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "htree"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Clock nets without the builder's rule: $cleared"
  # The tree's own nets (trunk, bar, legs, the band parts' chains and the inner
  # levels of their trees) route on M6 and M7 alone, where the H-tree belongs.
  # On M2 to M7 the global router takes the bar onto the lower layers, and the
  # root to bar stage then takes 306 to 370 ps against 83 ps estimated on M6
  # and M7. Nets that reach register clock pins keep the signal layers.
  set_routing_layers -signal M2-M7 -clock M6-M7
  pin_access
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build/5_route_congestion.rpt
  estimate_parasitics -global_routing
  report_top_slack "Global route"
  foreach name {htree_port_out htree_root_out htree_bar_west_out htree_bar_east_out} {
    set layers {}
    foreach guide [[$block findNet $name] getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    puts "Guides of $name: $layers"
  }

  set antenna_violations [check_antennas -report_file $build/5_route_antenna_groute.rpt]
  puts "antenna violations on the global routes: $antenna_violations"

  write_stage 5_1_groute.odb

  # REPORT
  # Slew and setup left on the global routes go to the ECO stage, since repair
  # here runs incrementally, one maze route per repeater, and takes too long
  # on the top. The tap report gives the arrivals at the root
  # gates on the global routes, which detailed routing follows. A fault in the
  # reports must not cost the checkpoint, which make would delete.
  if {[catch {
    write_tap_report $build/htree_taps.rpt "global routes"
    report_port_skew [clock_latencies]
    report_checks -path_delay max -scenes SS -digits 1 -format end -group_path_count 10
    report_checks -path_delay min -scenes FF -digits 1 -format end -group_path_count 5
    report_hold_share
    report_check_types -max_slew -max_capacitance -violators
  } message]} {
    puts "Report after global routing stopped: $message"
  }
  puts "global routing run time [expr {[clock seconds] - $start}] s"
  exit
}

# DETAILED ROUTE
# The router runs iterations 0 to 7. The first two take most of the time,
# and the later ones work only where markers are left, so the cap holds the
# step to about 90 minutes at eight threads. The markers left are reported.
file delete {*}[glob -nocomplain $build/5_route_drc.rpt*]
detailed_route \
  -output_drc $build/5_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 7 \
  -verbose 1

# FILL
# Plain filler cells close every row gap, so the wells and rails run through.
# Each threshold flavour has its own filler, since the implant layers must
# not change within a row (DPL-0050 with the RVT fillers alone).
# A placement fault found here is reported and left to sign-off, so that the
# routed database is kept.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[catch {check_placement -verbose} message]} {
  puts "Placement check after fill: $message"
}
global_connect

write_stage 5_route.odb

# REPORT
# Markers of every iteration, from the router's reports, then timing on the
# extracted wires. Extraction comes after the checkpoint, since it drops the
# router's patches.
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
puts "=== $level routing"
foreach file [lsort -dictionary [glob -nocomplain $build/5_route_drc.rpt-*.rpt]] {
  regexp {rpt-(\d+)\.rpt$} $file -> iteration
  puts "router markers in the report of iteration $iteration: [drc_count $file]"
}
puts "router markers after the last iteration: [drc_count $build/5_route_drc.rpt]"
# A fault in the reports must not cost the routed checkpoint, which make would
# delete with a failed stage.
if {[catch {
  extract_routed $build/5_route.spef {SS FF}
  write_tap_report $build/htree_taps.rpt "extracted"
  report_top_slack "Extracted"
  report_hold_share
} message]} {
  puts "Report after routing stopped: $message"
}
puts "routing run time [expr {[clock seconds] - $start}] s"
