source [file dirname [info script]]/top_views.tcl
source [file dirname [info script]]/fences.tcl
set start [clock seconds]
load_top 3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# ROOT GATES AND TAPS
# A root gate is a clock gate on the clk port's net. Its tap is the partition
# whose clock pin it drives, or the band part that holds its registers. Every
# other load of the port's net is a register of the ungated branch.
set taps {}
set ungated {}
foreach iterm [sinks $clock_net] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend ungated $iterm
    continue
  }
  set tap ""
  foreach sink [sinks [[$inst findITerm GCLK] getNet]] {
    set load [$sink getInst]
    if {[[$load getMaster] isBlock]} {
      set tap [$load getName]
      break
    }
    if {[$load getGroup] ne "NULL"} {
      set tap [$load getGroup]
      set tap [string range [$tap getName] 4 end]
    }
  }
  if {$tap eq ""} {
    error "root gate [$inst getName] clocks neither a partition nor a band part"
  }
  dict set taps $tap $inst
}
puts "Root gates: [join [lmap {tap gate} $taps {format "%s %s" $tap [$gate getName]}] {, }]"
puts "Ungated branch: [llength $ungated] clock pins"

# GEOMETRY
# The trunk comes down the centre channel from the clock pin to the root
# buffer in the channel above the combine. The H bar crosses the combine on
# M6 at the die's centre line, and its ends stand in the band parts under the
# slices' clock pins. The legs run on M7 up and down the band parts' inner
# edges to the slice taps in the channels. Each partition tap stands in the
# channel straight out from the partition's clock pin.
set die [$block getDieArea]
lassign [centre $die] middle_x middle_y
set combine [[$block findInst u_combine] getBBox]
set north_slice [[$block findInst u_slice0] getBBox]
set channel_y [expr {([$combine yMax] + [$north_slice yMin]) / 2}]

proc outside_pin {inst} {
  set pin [[$inst findITerm clk] getBBox]
  set outline [$inst getBBox]
  lassign [centre $pin] x y
  set half [expr {round($::channel_width / 2 * $::dbu)}]
  set edges [list \
    [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $half}]] \
    [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $half}]] \
    [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $half}] $y] \
    [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $half}] $y]]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

set places {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_combine} {
  dict set places $name [outside_pin [$block findInst $name]]
}
set west_x [lindex [dict get $places u_slice0] 0]
set east_x [lindex [dict get $places u_slice1] 0]
set bar_y $middle_y
dict set places root [list $middle_x $channel_y]
dict set places bar_west [list $west_x $bar_y]
dict set places bar_east [list $east_x $bar_y]
set step [expr {round(2.0 * $dbu)}]
dict set places west [list [expr {$west_x - $step}] [expr {$bar_y + $step}]]
dict set places ungated [list [expr {$west_x - $step}] [expr {$bar_y - $step}]]
dict set places east [list [expr {$east_x + $step}] [expr {$bar_y + $step}]]

# BUFFERS AND NETS
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

foreach iterm [sinks $clock_net] {
  $iterm disconnect
}
set root [new_cell $buffer_master htree_root {*}[dict get $places root]]
[$root findITerm A] connect $clock_net
set bar_net [odb::dbNet_create $block htree_bar]
[$root findITerm Y] connect $bar_net

set leg_nets {}
dict set places bar_combine [list [expr {($west_x + $middle_x) / 2}] $channel_y]
foreach side {west east combine} {
  set buffer [new_cell $buffer_master htree_bar_$side {*}[dict get $places bar_$side]]
  [$buffer findITerm A] connect $bar_net
  set net [odb::dbNet_create $block htree_leg_$side]
  [$buffer findITerm Y] connect $net
  dict set leg_nets $side $net
}

# Slice gates hang on the legs, and so do the band-part gates and the ungated
# buffer beside their side's bar end. The combine's gate stands beside the
# root, behind a bar buffer of its own in the north channel, so that its path
# holds one strong buffer and wire like the slices' and tracks them at both
# corners. Fed from the root through delay buffers alone it came out 37 ps
# early at FF; taking the west leg on to it made that leg 45 ps slow.
foreach {tap gate} $taps {
  $gate setLocation {*}[lmap value [dict get $places $tap] {expr {$value - round(0.5 * $dbu)}}]
  $gate setPlacementStatus PLACED
  switch -glob $tap {
    u_slice0 - u_slice2 - west {set source [dict get $leg_nets west]}
    u_slice1 - u_slice3 - east {set source [dict get $leg_nets east]}
    u_combine {set source [dict get $leg_nets combine]}
  }
  [$gate findITerm CLK] connect $source
}
set ungated_buffer [new_cell $leaf_master htree_ungated {*}[dict get $places ungated]]
[$ungated_buffer findITerm A] connect [dict get $leg_nets west]
set ungated_net [odb::dbNet_create $block htree_ungated]
[$ungated_buffer findITerm Y] connect $ungated_net
foreach iterm $ungated {
  $iterm connect $ungated_net
}

# WIRE RULE
# H-tree nets route at twice the width and spacing on M6 and M7.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name htree -width $widths -spacing $spacings
foreach net [concat $clock_net $bar_net [dict values $leg_nets]] {
  assign_ndr -ndr htree -net [$net getName]
}

# Clock wires are estimated on M6 and M7, where the tree runs.
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREES BELOW THE BAND TAPS
# The band parts' registers get trees of their own below their taps, local
# clock gates included. The partitions' tap nets are single wires to a pin.
set local_nets [list $ungated_net]
foreach tap {west east} {
  lappend local_nets [[[dict get $taps $tap] findITerm GCLK] getNet]
}
for {set index 0} {$index < [llength $local_nets]} {incr index} {
  foreach iterm [sinks [lindex $local_nets $index]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend local_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
# The tree builder looks nets up by plain name, so a net whose name holds
# brackets is renamed first.
set local_names {}
foreach net $local_nets {
  if {[regexp {[][\\]} [$net getName]]} {
    $net rename htree_local_[llength $local_names]
  }
  lappend local_names [$net getName]
}
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets $local_names \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# LEGALISATION
# Tree cells inside a band part join its group. The root, the slice gates
# and the combine gate stand in the channels, and so do the buffers that the
# ungated tree puts over the combine on its way to the east part.
join_fences
detailed_placement -max_displacement {80 80}
check_placement -verbose
global_connect
estimate_parasitics -placement

# MATCHED TAPS
# The combine, band-part and ungated taps sit nearer the root than the slice
# taps. Each gets a chain of delay buffers ahead of its clock pin, one at a
# time, each of the size and threshold that lands nearest, for as long as
# another brings its arrival nearer the slices' mean. Nearness is the larger
# miss of SS and FF, since a buffer chain speeds up more than the slices'
# wires at FF. Every trial is a full timing update, so the sizes tried are
# few.
# The taps are matched on legal positions. The band parts' gates stand in
# dense rows, and matched before legalisation they moved by up to 33 um and
# came out up to 42 ps off. The new buffers are legalised after each round,
# and a second round takes up what their moves left.
set slice_taps {u_slice0 u_slice1 u_slice2 u_slice3}
proc tap_arrival {tap corner} {
  set gate [dict get $::taps $tap]
  return [pin_latency [$gate getName]/CLK $corner]
}
proc slice_mean {corner} {
  set values [lmap tap $::slice_taps {tap_arrival $tap $corner}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set delay_masters [lmap name {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {
  $db findMaster $name
}]

proc miss {arrival_of target} {
  return [tcl::mathfunc::max \
    [expr {abs([{*}$arrival_of SS] - [lindex $target 0])}] \
    [expr {abs([{*}$arrival_of FF] - [lindex $target 1])}]]
}

# A delay buffer goes on the net ahead of a pin, where the pin's cell stands.
set delay_count 0
proc insert_ahead {pin name {master ""}} {
  if {$master eq ""} {
    set master [lindex $::delay_masters 0]
  }
  set input [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set index [incr ::delay_count]
  set feed [odb::dbNet_create $::block ${name}_delay_$index]
  set delay [new_cell $master ${name}_delay_buffer_$index $x $y]
  $pin disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $feed
  $pin connect $feed
  return $delay
}

proc remove_ahead {pin delay} {
  set input [[$delay findITerm A] getNet]
  set feed [$pin getNet]
  $pin disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $feed
  $pin connect $input
}

# Buffers are added while one brings the miss down, each of the size that
# brings it down most. The pin's arrival is what miss_of measures.
proc add_delays {name pin miss_of limit} {
  set added 0
  set error [{*}$miss_of]
  while {$added < $limit} {
    set delay [insert_ahead $pin $name]
    set best {}
    foreach master $::delay_masters {
      $delay swapMaster $master
      estimate_parasitics -placement
      set trial [{*}$miss_of]
      if {$best eq {} || $trial < [lindex $best 0]} {
        set best [list $trial $master]
      }
    }
    if {[lindex $best 0] >= $error} {
      remove_ahead $pin $delay
      estimate_parasitics -placement
      break
    }
    $delay swapMaster [lindex $best 1]
    estimate_parasitics -placement
    set error [lindex $best 0]
    incr added
  }
  return $added
}

proc legalise {} {
  join_fences
  detailed_placement -max_displacement {80 80}
  estimate_parasitics -placement
}

dict set taps ungated $ungated_buffer
proc gate_pin {tap} {
  set gate [dict get $::taps $tap]
  return [expr {$tap eq "ungated" ? [$gate findITerm A] : [$gate findITerm CLK]}]
}
proc gate_arrival {tap corner} {
  set pin [gate_pin $tap]
  return [pin_latency [[$pin getInst] getName]/[[$pin getMTerm] getName] $corner]
}
foreach round {1 2} {
  set target [list [slice_mean SS] [slice_mean FF]]
  puts [format "Round %d, slice taps: mean arrival %.1f ps at SS, %.1f ps at FF" $round {*}$target]
  foreach tap {u_combine west east ungated} {
    if {$round == 2 && [miss [list gate_arrival $tap] $target] < 5.0} {
      continue
    }
    set added [add_delays htree_$tap [gate_pin $tap] [list miss [list gate_arrival $tap] $target] 12]
    puts [format "Round %d, tap %s: %d delay buffers, %.1f ps at SS, %.1f ps at FF" $round $tap $added \
      [gate_arrival $tap SS] [gate_arrival $tap FF]]
  }
  legalise
}

# BAND PART LATENCY
# Every partition is clocked 330 ps after its clock pin at SS (its clock tree
# stage sets that figure), so the band parts' registers are clocked as long
# after their tap: the gate's output, or the ungated buffer's. The figure at
# FF is 330 ps scaled by the partitions' own ratio, the mean of their views'
# clock-tree paths at FF over that at SS, or 0.6 while only placement views
# exist. A chain of delay buffers between the tap and its tree makes up what
# the tree lacks, matched on the larger of the two corners' misses: the
# ungated tree spans the band and is slower at FF than the others, and
# matched at SS alone its port registers came out 58 ps after the mean at FF,
# where the port budgets count from.
set partition_latency 330.0
proc clock_tree_mid {view} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set start [lsearch -regexp $lines {^\s*pin\("?clk"?\)}]
  set values {}
  foreach line [lrange $lines $start [expr {$start + 30}]] {
    if {[regexp {values\("([\d.]+)"\)} $line -> value]} {
      lappend values $value
    }
  }
  if {$start < 0 || [llength $values] < 4} {
    return {}
  }
  lassign $values min_rise min_fall max_rise max_fall
  return [expr {($min_rise + $max_rise) / 2}]
}

set ratios {}
foreach partition $partitions {
  if {$partition in $placement_views} {
    continue
  }
  set slow [clock_tree_mid [partition_view $partition slow]]
  set fast [clock_tree_mid [partition_view $partition fast]]
  if {$slow ne {} && $fast ne {} && $slow > 0} {
    lappend ratios [expr {$fast / $slow}]
  }
}
set fast_ratio [expr {[llength $ratios] ? [tcl::mathop::+ {*}$ratios] / [llength $ratios] : 0.6}]
set band_latency [dict create SS $partition_latency FF [expr {$partition_latency * $fast_ratio}]]
puts [format "Band part latency targets: %.1f ps at SS, %.1f ps at FF (ratio %.3f from %d views)" \
  [dict get $band_latency SS] [dict get $band_latency FF] $fast_ratio [llength $ratios]]

proc tap_output {tap} {
  set gate [dict get $::taps $tap]
  return [expr {$tap eq "ungated" ? [$gate findITerm Y] : [$gate findITerm GCLK]}]
}

# Register clock pins below a net, through buffers, inverters and gates.
proc tap_registers {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]/CLK
      }
    }
  }
  return $found
}

proc registers_mean {pins latencies} {
  set values {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      lappend values [dict get $latencies $pin]
    }
  }
  if {![llength $values]} {
    error "no latency found for the tap's registers ([lindex $pins 0] ...)"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Miss of a pin's arrival against a target per corner, the larger of the two.
proc corner_miss {pin target} {
  return [tcl::mathfunc::max {*}[lmap corner {SS FF} {
    expr {abs([pin_latency $pin $corner] - [dict get $target $corner])}
  }]]
}

# A latency chain is long, so its length comes from the first buffer's delay
# at SS and is then corrected one buffer at a time, rather than trying every
# size at every step. The last buffer takes the size that lands nearest.
set chain_master [$db findMaster BUFx2_ASAP7_75t_R]
proc add_chain {name pin target} {
  set pin_name [pin_name $pin]
  set start [pin_latency $pin_name SS]
  set chain [list [insert_ahead $pin $name $::chain_master]]
  estimate_parasitics -placement
  set step [expr {max([pin_latency $pin_name SS] - $start, 1.0)}]
  set length [expr {min(max(1, round(([dict get $target SS] - $start) / $step)), 40)}]
  while {[llength $chain] < $length} {
    lappend chain [insert_ahead $pin $name $::chain_master]
  }
  estimate_parasitics -placement
  set error [corner_miss $pin_name $target]
  foreach direction {-1 1} {
    while {[llength $chain] > 1} {
      if {$direction > 0} {
        lappend chain [insert_ahead $pin $name $::chain_master]
      } else {
        remove_ahead $pin [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      }
      estimate_parasitics -placement
      set next [corner_miss $pin_name $target]
      if {$next < $error} {
        set error $next
        continue
      }
      if {$direction > 0} {
        remove_ahead $pin [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      } else {
        lappend chain [insert_ahead $pin $name $::chain_master]
      }
      estimate_parasitics -placement
      break
    }
  }
  set last [lindex $chain end]
  set best [list $error $::chain_master]
  foreach master $::delay_masters {
    $last swapMaster $master
    estimate_parasitics -placement
    set trial [corner_miss $pin_name $target]
    if {$trial < [lindex $best 0]} {
      set best [list $trial $master]
    }
  }
  $last swapMaster [lindex $best 1]
  estimate_parasitics -placement
  return [list [llength $chain] [lindex $best 0]]
}

# The chain grows ahead of the tree's first cell. The registers' mean stays
# at a fixed offset from that cell's arrival, so the target is carried over
# to it once.
set band_registers {}
set latencies [dict create SS [register_latencies SS] FF [register_latencies FF]]
foreach tap {west east ungated} {
  set output [tap_output $tap]
  set pins [tap_registers [$output getNet]]
  dict set band_registers $tap $pins
  set first [lindex [sinks [$output getNet]] 0]
  set others [lrange [sinks [$output getNet]] 1 end]
  set target {}
  foreach corner {SS FF} {
    set offset [expr {[registers_mean $pins [dict get $latencies $corner]] - [pin_latency [pin_name $first] $corner]}]
    dict set target $corner [expr {[pin_latency [pin_name $output] $corner] + [dict get $band_latency $corner] - $offset}]
  }
  lassign [add_chain htree_${tap}_latency $first $target] added miss
  # Any other load of the tap net moves onto the chain's end beside the first.
  foreach iterm $others {
    $iterm disconnect
    $iterm connect [$first getNet]
  }
  puts [format "Tap %s: %d latency buffers, %.1f ps from the targets" $tap $added $miss]
}
legalise

# TAP REPORT
# Arrival at each root gate's clock pin and at the end of its tap (the
# partition's clock pin, or the gate's output for a band part), at SS and FF,
# from the clk port.
set report [open $build/htree_taps.rpt w]
proc both {line} {
  puts $line
  puts $::report $line
}
both [format "%-10s %-34s %9s %9s %9s %9s" tap gate "gate SS" "gate FF" "end SS" "end FF"]
set ends {}
foreach {tap gate} $taps {
  set gate_pin [expr {$tap eq "ungated" ? "htree_ungated/A" : "[$gate getName]/CLK"}]
  if {[string match u_* $tap]} {
    set end_pin $tap/clk
  } elseif {$tap eq "ungated"} {
    set end_pin htree_ungated/Y
  } else {
    set end_pin [$gate getName]/GCLK
  }
  set row [list $tap [$gate getName]]
  foreach corner {SS FF} {
    lappend row [pin_latency $gate_pin $corner]
  }
  # A placement view loads its clock pin with every register of the
  # partition, so the arrival at the pin means something only with the final
  # views.
  foreach corner {SS FF} {
    if {[string match u_* $tap] && [[[$block findInst $tap] getMaster] getName] in $placement_views} {
      lappend row -
    } else {
      lappend row [format %.1f [pin_latency $end_pin $corner]]
    }
  }
  both [format "%-10s %-34s %9.1f %9.1f %9s %9s" {*}$row]
  dict set ends $tap [lrange $row 2 3]
}
foreach corner {SS FF} column {0 1} {
  set values [lmap tap [dict keys $ends] {lindex [dict get $ends $tap] $column}]
  both [format "tap spread at %s: %.1f ps (gate clock pins, %.1f..%.1f)" $corner \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# The band parts' registers below their taps, against the partitions' latency.
set latencies_ss [register_latencies SS]
set latencies_ff [register_latencies FF]
foreach tap {west east ungated} {
  set pins [dict get $band_registers $tap]
  set output [pin_name [tap_output $tap]]
  set ss [registers_mean $pins $latencies_ss]
  set ff [registers_mean $pins $latencies_ff]
  both [format "note: %s registers (%d) mean %.1f ps at SS, %.1f ps at FF, %.1f and %.1f after the tap" \
    $tap [llength $pins] $ss $ff [expr {$ss - [pin_latency $output SS]}] [expr {$ff - [pin_latency $output FF]}]]
}
foreach note $view_notes {
  both "note: $note"
}
close $report

# TIMING WITH THE TREE
# The SDC is read again with the tree in place, so that the port budgets count
# from the registers' mean arrival. Nothing is repaired here.
set ::clock_tree_built 1
read_constraints
leave_out_placement_views
estimate_parasitics -placement
report_top_slack "With the H-tree"
report_checks -path_delay max -scenes SS -digits 1 -format end -group_path_count 5
report_checks -path_delay min -scenes FF -digits 1 -format end -group_path_count 5

write_stage 4_htree.odb
write_def $build/4_htree.def
puts "H-tree run time [expr {[clock seconds] - $start}] s"
