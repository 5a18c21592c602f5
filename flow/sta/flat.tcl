set corner $::env(CORNER)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Each copy of a partition is timed with its own level's netlist and parasitics.
set levels {txg_top {} txg_slice {u_slice0 u_slice1 u_slice2 u_slice3} txg_combine {u_combine}}

proc finish {status message} {
  puts "flat timing: $message"
  exit $status
}

# LIBRARIES
# The register files have a typical view only, which every corner reads.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# NETLISTS
foreach {level copies} $levels {
  set netlist $build/$level/$stage.v
  if {![file exists $netlist]} {
    finish 1 "$netlist is missing, so nothing was timed"
  }
  read_verilog $netlist
}
link_design txg_top

# PARASITICS
# The top's SPEF is read whole, each partition's once for every copy. A level's SPEF of
# this corner is taken where the back end writes one, else its single SPEF.
set missing {}
proc read_parasitics {spef copy} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  if {$copy eq ""} {
    read_spef $spef
  } else {
    read_spef -path $copy $spef
  }
  sta::set_path_divider /
}
proc read_all_parasitics {} {
  foreach {level copies} $::levels {
    set spef $::build/$level/${::stage}_$::corner.spef
    if {![file exists $spef]} {
      set spef $::build/$level/$::stage.spef
    }
    foreach copy [expr {$level eq "txg_top" ? [list ""] : $copies}] {
      if {[file exists $spef]} {
        read_parasitics $spef $copy
      } elseif {[lsearch $::missing $spef] < 0} {
        lappend ::missing $spef
      }
    }
  }
}
read_all_parasitics

# CONSTRAINTS
# The top's SDC for the mode, with the tree counted as built so that the port budgets
# count from the mean arrival at every register of every level.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/txg_top.$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The partitions' SDCs give the register files twice the kit cells' derate, because they
# have a typical view only. The top's SDC never sees those cells, so the derate is set here.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The SDC's loads reach a net's reduced model only once its parasitics are read again.
# Every driver must then be annotated, or a name in a SPEF did not match.
set unannotated {}
if {![llength $missing]} {
  read_all_parasitics
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  puts [join [lrange [split $annotation \n] 0 40] \n]
  regexp {Found (\d+) unannotated drivers} $annotation -> whole
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  if {![info exists whole] || ![info exists partial]} {
    finish 1 "report_parasitic_annotation gave no count"
  }
  # A driver with no load (a tree's dummy load cell, an unread input port) has no
  # wire to annotate and is counted apart.
  set loaded 0
  set dangling 0
  set section ""
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated} $name]} {
      set section whole
      continue
    } elseif {[regexp {^Found \d+ partially} $name]} {
      set section partial
      continue
    }
    if {$section ne "whole" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads} {
      incr loaded
    } else {
      incr dangling
    }
  }
  if {$loaded + $dangling != $whole} {
    finish 1 "report_parasitic_annotation listed [expr {$loaded + $dangling}] of $whole unannotated drivers"
  }
  set unannotated "parasitics unannotated $loaded partial $partial"
  set dangling_figure "parasitics dangling $dangling"
}

# SLACK
proc slack_figure {value} {
  if {abs($value) > 1e-3} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $value]]
}

set figures [list "corner $corner" "mode $mode" "stage $stage"]
foreach spef $missing {
  lappend figures "parasitics missing $spef"
}
if {$unannotated ne ""} {
  lappend figures $unannotated $dangling_figure
}
foreach {side name} {max setup min hold} {
  lappend figures "${name}_wns_ps [slack_figure [sta::worst_slack_cmd $side]]"
  lappend figures "${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
set paths [file rootname $out]_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths

# CLOCK ARRIVALS
# Latency of every register clock pin and of both clock pins of every register file, midway
# between early and late as the port budgets take it. Clock gates are no sinks.
if {$mode eq "func"} {
  set arrivals {}
  set latencies [::clock_arrival::latencies]
  if {[dict exists $latencies clk]} {
    dict for {pin corners} [dict get $latencies clk] {
      dict set arrivals [get_full_name $pin] [list registers [lindex [dict values $corners] 0]]
    }
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach name {rclk wclk} {
      set pin [get_pins [get_full_name $macro]/$name]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times clk]} {
        finish 1 "no clock reaches [get_full_name $pin]"
      }
      dict set arrivals [get_full_name $pin] [list macros [lindex [dict values [dict get $times clk]] 0]]
    }
  }
  if {![dict size $arrivals]} {
    finish 1 "clk reaches no register"
  }

  # Root clock gates, one for each tap of the H-tree
  foreach {tap gate} {S0 g_slice_gate\[0\].u_gate.u_icg S1 g_slice_gate\[1\].u_gate.u_icg
                      S2 g_slice_gate\[2\].u_gate.u_icg S3 g_slice_gate\[3\].u_gate.u_icg
                      C u_gate_combine.u_icg W u_gate_west.u_icg E u_gate_east.u_icg} {
    set pin [get_pins -quiet $gate/CLK]
    if {![llength $pin]} {
      puts "flat timing: the root clock gate of tap $tap ($gate) is not in the netlist"
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
      puts "flat timing: no clock reaches [get_full_name $pin]"
      continue
    }
    lappend figures [format "tap %s %.1f %s" $tap [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]] \
      [get_full_name $pin]]
  }

  # Extremes over all levels, then each level's own range
  set every {}
  set groups {}
  dict for {pin arrival} $arrivals {
    lassign $arrival kind time
    set time [sta::time_sta_ui $time]
    set part [lindex [split $pin /] 0]
    if {$part ni {u_slice0 u_slice1 u_slice2 u_slice3 u_combine}} {
      set part top
    }
    dict lappend groups "$part $kind" $time
    lappend every [list $time $pin]
  }
  set every [lsort -real -index 0 $every]
  lassign [lindex $every 0] earliest earliest_pin
  lassign [lindex $every end] latest latest_pin
  set times [lmap entry $every {lindex $entry 0}]
  lappend figures "clock_pins [llength $every]"
  lappend figures [format "clock_earliest_ps %.1f %s" $earliest $earliest_pin]
  lappend figures [format "clock_latest_ps %.1f %s" $latest $latest_pin]
  lappend figures [format "clock_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    lappend figures [format "clock_group %s %d %.1f %.1f" $key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# The figures are written last, so a session that stops early leaves none behind.
set file [open $out.part w]
puts $file [join $figures \n]
close $file
file rename -force $out.part $out
puts [join $figures \n]
if {[llength $missing]} {
  finish 0 "parasitics are missing for [llength $missing] levels, so these figures are no sign-off timing"
}
finish 0 "done"
