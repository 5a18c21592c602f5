source [file dirname [info script]]/top_views.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/tap_report.tcl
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
  return [clock_sinks $net]
}

# FINAL VIEWS ONLY
# The taps are matched against the partitions' clock pins and latencies, which
# only their final views give.
if {[llength $placement_views]} {
  error "the tree needs the partitions' final views: [join $view_notes {, }]"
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
# The trunk comes down the centre channel from a port buffer at the clock pin
# to the root buffer in the channel above the combine. The H bar crosses the
# combine on M6 at the die's centre line, and its ends stand in the band parts
# under the slices' clock pins. The legs run on M7 up and down the band parts'
# inner edges to the slice taps in the channels. Each slice tap stands in the
# channel straight out from the slice's clock pin.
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
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  dict set places $name [outside_pin [$block findInst $name]]
}
set west_x [lindex [dict get $places u_slice0] 0]
set east_x [lindex [dict get $places u_slice1] 0]
set bar_y $middle_y
set step [expr {round(2.0 * $dbu)}]
lassign [centre [[$block findBTerm clk] getBBox]] pin_x pin_y
dict set places port [list $pin_x [expr {[[$block getCoreArea] yMax] - $step / 2}]]
dict set places root [list $middle_x $channel_y]
dict set places bar_west [list $west_x $bar_y]
dict set places bar_east [list $east_x $bar_y]
dict set places u_combine [list [expr {$east_x - $step}] [lindex [dict get $places u_slice1] 1]]
dict set places band_west [list [expr {$west_x - $step}] $bar_y]
dict set places band_east [list [expr {$east_x + $step}] $bar_y]
dict set places west [list [expr {$west_x - $step}] [expr {$bar_y + $step}]]
dict set places ungated [list [expr {$west_x - $step}] [expr {$bar_y - $step}]]
dict set places east [list [expr {$east_x + $step}] [expr {$bar_y + $step}]]

# BUFFERS AND NETS
# Every long wire of the tree is a net with one driver and one or two far
# loads, so that the router's tree is the planned one: the trunk, the T from
# the root to the bar ends, and each leg with a slice gate at either end. The
# band gates and the ungated buffer hang on buffers of their own beside the
# bar ends, and so add no branch to those nets: a feed on the bar net makes
# the router's tree put every west tap 40 to 60 ps later than its east twin.
# The combine's gate stands beside slice 1's at the top of the east leg, so
# that its clock has the same wire and buffers as the slices' at every
# corner, and its output runs along the north channel to the combine's pin.
# Fed beside the root through delay buffers, it would be 30 ps late at SS
# and 36 ps early at FF, since the slices' arrival is mostly wire. The east
# leg is the nearer one to ob_valid, which leaves the combine at its south
# east corner and reaches the gate's enable.
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  clear_of_fence_edges $inst
  $inst setPlacementStatus PLACED
  return $inst
}

# FENCE EDGES
# A cell whose box crosses a band part's edge fits neither the part's rows nor
# the rows outside it, and the legaliser throws it far, displacing others
# (run 26). Slice 1's clock pin stands 0.5 um inside the east part, so the east
# bar end would straddle the edge. Such a cell moves to the side of the edge
# that holds its centre, a site clear of it.
proc clear_of_fence_edges {inst} {
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  foreach region [$::block getRegions] {
    foreach area [$region getBoundaries] {
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      lassign [$inst getLocation] x y
      if {$cy >= [$area yMin] && $cy < [$area yMax]} {
        foreach edge [list [$area xMin] [$area xMax]] {
          if {$x0 < $edge && $x1 > $edge} {
            set x [expr {$cx >= $edge ? $x + $edge + $site - $x0 : $x - ($x1 - $edge + $site)}]
          }
        }
      }
      if {$cx >= [$area xMin] && $cx < [$area xMax]} {
        foreach edge [list [$area yMin] [$area yMax]] {
          if {$y0 < $edge && $y1 > $edge} {
            set y [expr {$cy >= $edge ? $y + $edge - $y0 : $y - ($y1 - $edge)}]
          }
        }
      }
      $inst setLocation $x $y
    }
  }
}

proc new_stage {master name input places} {
  set inst [new_cell $master $name {*}[dict get $places $name]]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  return $net
}

foreach iterm [sinks $clock_net] {
  $iterm disconnect
}
set prefixed {}
foreach {name value} $places {
  dict set prefixed htree_$name $value
}
set trunk_net [new_stage $buffer_master htree_port $clock_net $prefixed]
set bar_net [new_stage $buffer_master htree_root $trunk_net $prefixed]
set leg_nets {}
set band_nets {}
foreach side {west east} {
  dict set leg_nets $side [new_stage $buffer_master htree_bar_$side $bar_net $prefixed]
  dict set band_nets $side [new_stage $leaf_master htree_band_$side $bar_net $prefixed]
}

foreach {tap gate} $taps {
  $gate setLocation {*}[lmap value [dict get $places $tap] {expr {$value - round(0.5 * $dbu)}}]
  clear_of_fence_edges $gate
  $gate setPlacementStatus PLACED
  switch -glob $tap {
    u_slice0 - u_slice2 {set source [dict get $leg_nets west]}
    u_slice1 - u_slice3 - u_combine {set source [dict get $leg_nets east]}
    west {set source [dict get $band_nets west]}
    east {set source [dict get $band_nets east]}
  }
  [$gate findITerm CLK] connect $source
}
# The combine's gate drives 76 um of the north channel to the combine's pin.
# As an ICGx2 that put the pin 89 ps after the gate's clock at SS, against
# 35 ps at the slices' pins, so the gate takes the strongest plain size.
[dict get $taps u_combine] swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
set ungated_buffer [new_cell $leaf_master htree_ungated {*}[dict get $places ungated]]
[$ungated_buffer findITerm A] connect [dict get $band_nets west]
set ungated_net [odb::dbNet_create $block htree_ungated_out]
[$ungated_buffer findITerm Y] connect $ungated_net
foreach iterm $ungated {
  $iterm connect $ungated_net
}

# WIRE RULE
# Trunk, bar and legs route at three times the width and twice the spacing on
# M6 and M7. The deck forbids an even multiple of the minimum width on these
# layers (M6.W.3, M7.W.3). The port's own net keeps the default rule, since a
# wide wire ending on the narrow clk pin breaks Rect_Only there.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {3.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name htree -width $widths -spacing $spacings
foreach net [concat $trunk_net $bar_net [dict values $leg_nets]] {
  assign_ndr -ndr htree -net [$net getName]
}

# Clock wires are estimated on M6 and M7, where the tree runs.
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREES BELOW THE BAND TAPS
# The band parts' registers get trees of their own below their taps, local
# clock gates included. The partitions' tap nets are single wires to a pin.
# The APB registers get a small tree of their own from the pclk port.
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
set local_gates {}
foreach net [lrange $local_nets 3 end] {
  lappend local_gates [net_driver $net]
}
lappend local_nets [[$block findBTerm pclk] getNet]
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
# Tree cells inside a band part join its group. The port buffer, the root,
# the slice gates and the combine's gate stand in the channels, and so do the
# buffers that the ungated tree puts over the combine on its way to the east
# part.
join_fences
detailed_placement -max_displacement {80 80}
check_placement -verbose
global_connect
estimate_parasitics -placement

# MATCHED TAPS
# The band-part and ungated taps sit a leg nearer the root than the slice
# taps. Each gets a chain of delay buffers ahead of its clock pin, one at a
# time, each of the size and threshold that lands nearest, for as long as
# another brings its arrival nearer the slices' mean. Nearness is the larger
# miss of SS and FF, since a buffer chain speeds up more than the slices'
# wires at FF. Every trial is a full timing update, so the sizes tried are
# few.
# The taps are matched on legal positions. The band parts' gates stand in
# dense rows, and matched before legalisation they move by up to 33 um and
# land up to 42 ps off. The new buffers are legalised after each round,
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
# The band parts' registers are clocked as long after their tap (the gate's
# output, or the ungated buffer's) as the partitions' registers after their
# clock pins: the mean over the final views of the clock-tree path, midway
# between its least and greatest, at SS and at FF. A chain of delay buffers
# between the tap and its tree makes up what the tree lacks, matched on the
# larger of the two corners' misses: the ungated tree spans the band and is
# slower at FF, and matched at SS alone its port registers arrive 58 ps
# after the mean at FF, where the port budgets count from.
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
    error "$view gives no clock-tree path at its clk pin"
  }
  lassign $values min_rise min_fall max_rise max_fall
  return [expr {($min_rise + $max_rise) / 2}]
}

set band_latency {}
foreach corner {SS FF} role {slow fast} {
  set mids [lmap partition $partitions {clock_tree_mid [partition_view $partition $role]}]
  dict set band_latency $corner [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
}
puts [format "Band part latency targets: %.1f ps at SS, %.1f ps at FF" \
  [dict get $band_latency SS] [dict get $band_latency FF]]

proc pin_name {iterm} {
  return [iterm_name $iterm]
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

# The chain grows ahead of the tree's first cell. It is matched on the
# registers straight below the tap, whose mean stays at a fixed offset from
# that cell's arrival, so the target is carried over to it once. The repair
# stage matches the registers behind local gates.
set latencies [clock_latencies]
foreach tap {west east ungated} {
  set output [tap_output $tap [dict get $taps $tap]]
  set pins [tap_registers [$output getNet] 0]
  set first [lindex [sinks [$output getNet]] 0]
  set others [lrange [sinks [$output getNet]] 1 end]
  set target {}
  foreach corner {SS FF} {
    set offset [expr {[mean_of $pins [dict get $latencies $corner]] - [pin_latency [pin_name $first] $corner]}]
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
# The tap report on placement estimates, and the local gates' registers. The
# global route stage writes the report that counts, on the routed wires.
write_tap_report $build/htree_taps_placement.rpt "placement estimate"
set latencies [clock_latencies]
foreach gate $local_gates {
  set pins [tap_registers [[$gate findITerm GCLK] getNet]]
  if {![catch {lmap corner {SS FF} {mean_of $pins [dict get $latencies $corner]}} means]} {
    puts [format "Gated branch %s: registers mean %.1f ps at SS, %.1f ps at FF" [$gate getName] {*}$means]
  }
}
report_port_skew $latencies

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
