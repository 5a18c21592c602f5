source [file dirname [info script]]/corners.tcl
set start [clock seconds]
load_corners 3_scan.odb {SS FF}
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own and
# clock them well before the flops. Their clock pins leave their net now and
# join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk} && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Register files held out of the tree: [dict size $macro_clocks]"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of all layers. SLVT buffers keep the tree short of the
# common latency, and the root makes up the rest.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_latency {corner} {
  set values [dict values [register_latencies $corner]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "Tree as built: mean latency %.1f ps at SS" [mean_latency SS]]

# GATED BRANCHES
# The builder clocks each local clock gate from wherever the tree passes, so
# the branches behind the gates arrive up to 50 ps before the ungated
# registers, and the scan links and paths between branches then need hold
# buffers. A branch early by more than the tolerance gets a delay chain ahead
# of its gate, sized from each buffer's measured delay, and the chains are
# trimmed once on a second measurement.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc branch_means {corner} {
  set sums {}
  dict for {pin latency} [register_latencies $corner] {
    set inst [sta::sta_to_db_inst [[sta::get_port_pin_error pin $pin] instance]]
    set gate [gate_of [$inst findITerm CLK]]
    dict set sums $gate [list {*}[expr {[dict exists $sums $gate] ? [dict get $sums $gate] : {}}] $latency]
  }
  set means {}
  dict for {gate values} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set branch_tolerance 4.0
set branch_masters [lmap name {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
  $db findMaster $name
}]
set means [branch_means SS]
set ungated_mean [dict get $means ""]

# Delay of each buffer master ahead of a gate, measured on the earliest one
set early {}
dict for {gate mean} $means {
  if {$gate ne "" && $ungated_mean - $mean > $branch_tolerance} {
    lappend early [list $gate [expr {$ungated_mean - $mean}]]
  }
}
set early [lsort -real -decreasing -index 1 $early]
puts [format "Gated branches: %d of %d early by more than %.0f ps (ungated mean %.1f ps at SS)" \
  [llength $early] [expr {[dict size $means] - 1}] $branch_tolerance $ungated_mean]

set gate_delay_count 0
proc chain_ahead {gate masters} {
  set pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set chain {}
  foreach master $masters {
    set index [incr ::gate_delay_count]
    set feed [odb::dbNet_create $::block gate_delay_$index]
    set buffer [odb::dbInst_create $::block $master gate_delay_buffer_$index]
    set input [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $feed
    $pin connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  return $chain
}

set stage_delay {}
if {[llength $early]} {
  set probe_gate [lindex $early 0 0]
  set probe_pin [$probe_gate getName]/CLK
  set before [pin_latency $probe_pin SS]
  set chain [chain_ahead $probe_gate [list [lindex $branch_masters 0]]]
  set buffer [lindex $chain 0]
  foreach master $branch_masters {
    $buffer swapMaster $master
    estimate_parasitics -placement
    dict set stage_delay $master [expr {[pin_latency $probe_pin SS] - $before}]
  }
  set input [[$buffer findITerm A] getNet]
  set feed [[$buffer findITerm Y] getNet]
  [$probe_gate findITerm CLK] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $feed
  [$probe_gate findITerm CLK] connect $input
  dict for {master delay} $stage_delay {
    puts [format "  %s ahead of a gate: %.1f ps at SS" [$master getName] $delay]
  }
}

# Each stage is the size that brings the branch nearest the ungated mean, and
# stages are added while one brings it nearer, so a branch may end a little
# late.
proc chain_for {miss} {
  set masters {}
  while {[llength $masters] < 6} {
    set pick ""
    set left [expr {abs($miss)}]
    dict for {master delay} $::stage_delay {
      if {abs($miss - $delay) < $left} {
        set pick $master
        set left [expr {abs($miss - $delay)}]
      }
    }
    if {$pick eq ""} {
      break
    }
    lappend masters $pick
    set miss [expr {$miss - [dict get $::stage_delay $pick]}]
  }
  return $masters
}

set chains {}
foreach entry $early {
  lassign $entry gate miss
  set masters [chain_for $miss]
  if {[llength $masters]} {
    dict set chains $gate [chain_ahead $gate $masters]
  }
}
estimate_parasitics -placement

# One trim: a chain that overshoots drops its last buffer
set means [branch_means SS]
set ungated_mean [dict get $means ""]
set trimmed 0
dict for {gate chain} $chains {
  set over [expr {[dict get $means $gate] - $ungated_mean}]
  set last [lindex $chain end]
  set last_delay [dict get $stage_delay [$last getMaster]]
  if {$over > $last_delay / 2} {
    set input [[$last findITerm A] getNet]
    set feed [[$last findITerm Y] getNet]
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $feed
    [$gate findITerm CLK] connect $input
    dict set chains $gate [lrange $chain 0 end-1]
    incr trimmed
  }
}
estimate_parasitics -placement
set means [branch_means SS]
set values [dict values $means]
set added 0
dict for {gate chain} $chains {
  incr added [llength $chain]
}
puts [format "Gated branches: %d delay buffers ahead of %d gates, %d trimmed; branch means %.1f..%.1f ps at SS (ungated %.1f)" \
  $added [dict size $chains] $trimmed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [dict get $means ""]]
puts [format "Tree with balanced branches: mean latency %.1f ps at SS" [mean_latency SS]]

# MACRO CLOCKS
# Each register file gets a clock buffer of its own beside its pins, fed from
# the tree net that clocks it ahead of the flops by the planned lead (at most
# 50 ps at SS). The lead covers most of the macros' 50 ps input hold without
# chains of hold buffers. Both clock pins load 25 fF each, so the buffer is a
# strong one.
set lead_target 40.0
set lead_low 25.0
set lead_high 48.0
set macro_buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![string match macro_clock_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc net_latency {net corner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_latency [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    }
  }
  foreach bterm [$net getBTerms] {
    return 0.0
  }
}

proc distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
    }
  }
  return 0.0
}

# Taps below the tree's first buffer only: a load on the root net would move
# every register with it.
proc macro_taps {root x y} {
  set near_root [list $root]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend near_root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set taps {}
  foreach net [tree_nets $root] {
    if {$net ni $near_root} {
      lappend taps [list $net [net_latency $net SS] [distance $net $x $y]]
    }
  }
  return $taps
}

# The tap is chosen by its arrival plus the measured delay of the file's own
# buffer, with a small weight on distance, and measured again.
proc tap_macro {name buffer clock_pin root} {
  lassign [$buffer getLocation] x y
  set taps [macro_taps $root $x $y]
  set stage 30.0
  set best {}
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    set mean [mean_latency SS]
    set wanted [expr {$mean - $::lead_target - $stage}]
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival far
      if {$net ni $tried} {
        lappend ranked [list [expr {abs($arrival - $wanted) + 0.2 * $far}] $net $arrival]
      }
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net arrival
    lappend tried $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival_at_pin [pin_latency $clock_pin SS]
    set lead [expr {[mean_latency SS] - $arrival_at_pin}]
    set stage [expr {$arrival_at_pin - $arrival}]
    if {$best eq {} || abs($lead - $::lead_target) < abs([lindex $best 0] - $::lead_target)} {
      set best [list $lead $net]
    }
    if {$lead >= $::lead_low && $lead <= $::lead_high} {
      break
    }
  }
  if {$best eq {}} {
    error "no tree net clocks $name ahead of the flops"
  }
  lassign $best lead net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
}

set macro_buffers {}
dict for {inst pins} $macro_clocks {
  set name [$inst getName]
  lassign [lindex $pins 0] first_pin root
  set feed [odb::dbNet_create $block ${name}_clock]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_$name]
  [$buffer findITerm Y] connect $feed
  $buffer setLocation {*}[inside_core [$first_pin getBBox]]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [lindex $pin 0] connect $feed
  }
  lappend macro_buffers [list $name $buffer $name/[[$first_pin getMTerm] getName] $root]
}

# Each tap moves the flops' mean a little, so the leads are measured again
# once all files hang on the tree, and a file outside the range is tapped
# again.
foreach macro $macro_buffers {
  tap_macro {*}$macro
}
foreach macro $macro_buffers {
  set lead [expr {[mean_latency SS] - [pin_latency [lindex $macro 2] SS]}]
  if {$lead < $lead_low || $lead > $lead_high} {
    tap_macro {*}$macro
  }
}
foreach macro $macro_buffers {
  lassign $macro name buffer clock_pin
  puts [format "  %s on %s, lead %.1f ps at SS" $name [[[$buffer findITerm A] getNet] getName] \
    [expr {[mean_latency SS] - [pin_latency $clock_pin SS]}]]
}

# INSERTION DELAY
# Every partition is clocked 330 ps (+-10) after its clock pin at SS, so that
# the top balances one figure. The combine's gated trees set the figure: its
# response and sum-table registers sit behind clock gates that the builder
# clocks from the root, which makes its tree about 320 ps as built (run 09),
# against 150 to 180 ps for the slice's. Buffers between the port and the tree's root
# make up what the tree lacks, register files included. Each buffer takes the
# size and threshold that bring the mean nearest the target, and none is added
# once another would not bring it nearer.
set target 330.0
set delay_masters {}
foreach name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL} {
  lappend delay_masters [$db findMaster $name]
}
set added 0
while {$added < 12} {
  set before [mean_latency SS]
  set feed [odb::dbNet_create $block clk_delay_$added]
  set delay [odb::dbInst_create $block [lindex $delay_masters 0] clk_delay_buffer_$added]
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$delay findITerm A] connect $clock_net
  [$delay findITerm Y] connect $feed
  $delay setLocation {*}[inside_core [[$block findBTerm clk] getBBox]]
  $delay setPlacementStatus PLACED

  # The size and threshold that land nearest the target
  set best {}
  foreach master $delay_masters {
    $delay swapMaster $master
    estimate_parasitics -placement
    set mean [mean_latency SS]
    if {$best eq {} || abs($mean - $target) < abs([lindex $best 0] - $target)} {
      set best [list $mean $master]
    }
  }
  if {abs([lindex $best 0] - $target) >= abs($before - $target)} {
    foreach iterm [$feed getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $feed
    estimate_parasitics -placement
    break
  }
  $delay swapMaster [lindex $best 1]
  estimate_parasitics -placement
  incr added
}
puts [format "Insertion delay: %d buffers at the root, mean latency %.1f ps at SS" $added [mean_latency SS]]

# PORT REGISTERS
# Registers on partition ports form one skew group within 10 ps of the mean
# at SS, so that paths between levels meet hold with little repair. A port
# register outside moves to the nearest leaf net of the tree whose registers
# arrive within 4 ps of the mean, one register per leaf net so that no leaf
# slows down. A move that does not bring the register nearer the mean is
# undone.
set window 9.0
set reach 20.0
set latencies [register_latencies SS]
set mean [mean_latency SS]
set leaves {}
foreach net [tree_nets $clock_net] {
  set arrivals {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $latencies $pin]} {
      lappend arrivals [dict get $latencies $pin]
    }
  }
  if {[llength $arrivals] && abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean) < 4.0} {
    lappend leaves $net
  }
}
set moves {}
foreach pin [port_register_pins] {
  set offset [expr {abs([dict get $latencies $pin] - $mean)}]
  if {$offset <= $window} {
    continue
  }
  # The timer's names drop the database's escapes of bus brackets.
  set inst [sta::sta_to_db_inst [[sta::get_port_pin_error pin $pin] instance]]
  lassign [$inst getLocation] x y
  set nearest {}
  foreach net $leaves {
    set far [distance $net $x $y]
    if {$far < $reach && ($nearest eq {} || $far < [lindex $nearest 0])} {
      set nearest [list $far $net]
    }
  }
  if {$nearest ne {}} {
    set clock_pin [$inst findITerm CLK]
    set net [lindex $nearest 1]
    lappend moves [list $pin $clock_pin [$clock_pin getNet] $offset]
    $clock_pin disconnect
    $clock_pin connect $net
    set leaves [lsearch -all -inline -not -exact $leaves $net]
  }
}
estimate_parasitics -placement
set latencies [register_latencies SS]
set kept 0
foreach move $moves {
  lassign $move pin clock_pin old_net offset
  if {abs([dict get $latencies $pin] - $mean) < $offset} {
    incr kept
  } else {
    $clock_pin disconnect
    $clock_pin connect $old_net
  }
}
estimate_parasitics -placement
puts "Port registers: $kept of [llength $moves] moved onto leaf nets nearer the mean"

detailed_placement
estimate_parasitics -placement
report_clock_figures {SS FF}

# TIMING REPAIR
# The SDC is read again with the tree in place, so that the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_slack "After the tree"

free_scan_enable
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_stage 4_cts.odb
write_def $build/4_cts.def

# REPORT
estimate_parasitics -placement
puts "=== $level clock tree"
report_clock_figures {SS FF}
report_hold_share
report_corner_slack "Shift and functional paths, scan_en free"
hold_scan_enable
report_corner_slack "Functional mode"
report_checks -path_delay max -scenes SS -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes FF -digits 1
puts "clock tree run time [expr {[clock seconds] - $start}] s"
