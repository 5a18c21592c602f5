source [file dirname [info script]]/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1

# ROUTED DATABASE
# The extracted wires are read ahead of the SDC, as sign-off reads them. The
# port delays count from the register nearest the mean clock arrival, chosen
# when the SDC is read. Chosen on unannotated wires it stands 6 ps early at
# FF, and the flow reads hold at the output ports 4.8 ps better than sign-off.
set corners {SS FF}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build/5_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal [dict get $routing_layers $level] -clock M4-M5
set_wire_rc -clock -layer M5
set_flow_dont_use

set block [ord::get_db_block]

# ROUNDS
# The stage's first run repairs timing and routes the changed nets again (the
# repair round). Where that would route over a quarter of the signal nets
# again and the route has markers, it ends with exit code 4, and the make rule
# runs it again as the marker round (ECO_ROUND=markers, see MARKER ROUND).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "repair"}]
puts "ECO round: $round"

# VIOLATIONS
# The routed database is timed on its extracted wires, shift paths included.
# Hold keeps a margin inside the partition, because flat timing across the
# levels reads it 4 to 6 ps worse than the partition alone. The slice keeps
# 10 ps. The combine keeps 6, since a margin of 10 ps puts some two thousand
# hold buffers where the slices' read data meets in its crowded middle
# (run 29). A round runs where setup fails, hold is under that margin, a slew
# or load limit is broken, or a net must be routed again.
set hold_goal [dict get {txg_slice 10.0 txg_combine 6.0} $level]
free_scan_enable
report_corner_slack "Routed"
set ss [sta::find_scene SS]
set ff [sta::find_scene FF]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
set hold_slack [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ff min]],
                          [sta::time_sta_ui [sta::worst_slack_scene $ss min]])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Routed: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"

# ROUTER MARKERS
# Every signal net named in the detailed router's last markers is routed again.
# Each marker is kept too, as {type layer box supply signal_nets}, with its box
# in database units and the supply net (VDD or VSS) that it names, if any.
set marker_nets {}
set markers {}
file delete -force $build/5_eco_drc.rpt
if {[file exists $build/5_route_drc.rpt]} {
  set dbu [$block getDbUnitsPerMicron]
  set report [open $build/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set marker_type [string trim [string range $line 15 end]]
      set marker_supply {}
      set marker_signals {}
    }
    if {[regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line \
          -> x0 y0 x1 y1 marker_layer]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lappend markers [list $marker_type $marker_layer $box $marker_supply $marker_signals]
    }
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $line] {
      if {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
          set marker_supply [$net getName]
        } elseif {$net ne "NULL" && ![$net isSpecial]} {
          dict set marker_nets $net 1
          lappend marker_signals $net
        }
      }
    }
  }
  close $report
}
puts "Nets in the router's last markers: [dict size $marker_nets], markers: [llength $markers]"

# GUIDES ACROSS MACROS
# A macro's pin grid cells read capacity 0, and where its channels are full
# the global router accepts overflow straight across the macro on M2 to M4.
# The detailed router then shorts to the macro's obstruction and supply pins.
# A guide on a layer that the macro obstructs, inside its outline less one
# grid cell on every side, marks such a net.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set macro_bodies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    dict set layers [[$obstruction getTechLayer] getName] 1
  }
  set box [$inst getBBox]
  lappend macro_bodies [list [dict keys $layers] [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] \
    [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]
}

proc guides_across_macros {nets} {
  set found {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      foreach body $::macro_bodies {
        lassign $body layers x_min y_min x_max y_max
        if {$layer in $layers && [$box xMax] > $x_min && [$box xMin] < $x_max &&
            [$box yMax] > $y_min && [$box yMin] < $y_max} {
          dict set found $net 1
        }
      }
    }
  }
  return [dict keys $found]
}

set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend signal_nets $net
  }
}
set crossing_nets [guides_across_macros $signal_nets]
puts "Nets whose guides cross a macro: [llength $crossing_nets]"

# LONG WIRES
# A slew violation on the extracted wires comes from a long wire that detours
# around the register files. Its own resistance breaks the limit whatever
# drives it, and repair_design, whose estimate takes the straight path and
# whose changes drop a net's extracted wires, leaves it. A buffer halfway
# between the driver and the loads splits each such wire. Only the far loads
# that break the limit move behind the buffer: a load beside the driver breaks
# it only through the driver's own slew, which the split mends too. Clock nets
# are left to the tree. Returns the number of wires split.
proc slew_violations {report_file} {
  report_check_types -max_slew -violators > $report_file
  set long_nets {}
  set far_loads {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[string match "*VIOLATED*" $line] && [llength $pin] && ![sta::is_clock $pin]} {
      set net [get_nets -of_objects $pin]
      dict set long_nets [get_full_name $net] $net
      if {[get_property $pin direction] eq "input"} {
        dict lappend far_loads [get_full_name $net] $pin
      }
    }
  }
  close $report
  return [list $long_nets $far_loads]
}

proc split_long_wires {report_file} {
  lassign [slew_violations $report_file] long_nets far_loads
  set dbu [$::block getDbUnitsPerMicron]
  set split 0
  dict for {name net} $long_nets {
    set driver {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {![llength $driver] || ![dict exists $far_loads $name]} {
      continue
    }
    set distances {}
    foreach pin [dict get $far_loads $name] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend distances [list $pin $x $y [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]]
    }
    set farthest [tcl::mathfunc::max {*}[lmap load $distances {lindex $load 3}]]
    set loads [lmap load $distances {expr {[lindex $load 3] > $farthest / 2 ? $load : [continue]}}]
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set location [list [expr {([lindex $driver 0] + $load_x) / (2.0 * $dbu)}] \
                       [expr {([lindex $driver 1] + $load_y) / (2.0 * $dbu)}]]
    insert_buffer -load_pins [lmap load $loads {lindex $load 0}] -buffer_cell BUFx4_ASAP7_75t_R \
      -location $location -buffer_name split_buffer -net_name split_net
    incr split
  }
  puts "Long wires split: $split"
  return $split
}

# Every cell as it stands, to find what a repair adds, resizes or moves.
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc changed_cell {before inst} {
  set name [$inst getName]
  return [expr {![dict exists $before $name] ||
                [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# New and changed cells are legalized with every unchanged cell locked.
proc legalize_changed {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![changed_cell $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# NETS ROUTED AGAIN
# Nets on a new, resized or moved cell and the extra nets given lose their
# wires. The detailed router can stop with DRT-1231 (a pin without access
# point) at an untouched flop beside new hold buffers, whose old wires close
# its pins in, so nets on the cells within about 2 um of a changed cell, in
# its row or the rows above and below, are routed again too, and so are the
# nets of every cell on which an earlier attempt of this stage stopped with
# DRT-1231 (see ACCESS RETRIES). Returns the nets.
proc unroute_changed {before extra_nets} {
  return [destroy_wires [nets_to_reroute $before $extra_nets]]
}

# ACCESS RETRIES
# The pins' cells are kept in 5_eco_access.txt (see flow/pnr/access.tcl).
set access_file $build/5_eco_access.txt
source [file dirname [info script]]/access.tcl

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $nets
}

proc nets_to_reroute {before extra_nets} {
  set touched {}
  set changed_boxes {}
  foreach inst [$::block getInsts] {
    if {![changed_cell $before $inst]} {
      continue
    }
    lappend changed_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net $extra_nets {
    dict set touched $net 1
  }
  set dbu [$::block getDbUnitsPerMicron]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set bucket [expr {round(2.0 * $dbu)}]
  set buckets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      dict lappend buckets [list $x [expr {[$box yMin] / $row_height}]] $inst
    }
  }
  set neighbours 0
  foreach box $changed_boxes {
    set row [expr {[$box yMin] / $row_height}]
    for {set x [expr {[$box xMin] / $bucket - 1}]} {$x <= [$box xMax] / $bucket + 1} {incr x} {
      foreach y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $buckets [list $x $y]]} {
          continue
        }
        foreach inst [dict get $buckets [list $x $y]] {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $net] &&
                [$net getSigType] eq "SIGNAL"} {
              dict set touched $net 1
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts "Nets on the changed cells' neighbours: $neighbours"
  return [dict keys $touched]
}

# GLOBAL AND DETAILED ROUTE OF THE NETS WITHOUT WIRES
# The global router keeps no state in the database, so an incremental route in
# a new session routes nothing (run 09). A plain global route here takes only
# the nets without wires, and sees every wired net's track as free. Eight
# detailed iterations: from the ninth on, an iteration over the whole block
# takes about 10 min on the slice and clears few markers.
proc global_route_unrouted {} {
  global_route -allow_congestion -congestion_report_file $::build/5_eco_congestion.rpt
}

proc detailed_route_unrouted {drc_report} {
  detailed_route_or_retry \
    -output_drc $drc_report \
    -drc_report_iter_step 1 \
    -droute_end_iter 8 \
    -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
}

# MARKER ROUND
# Where the repair round would route over a quarter of the nets again, this
# round mends the route's markers alone, with no timing repair. pdngen stacks
# V2, V3 and V4 from each M2 rail to each M5 strap of its net, and each
# stack's M3 pad is 100 nm wide across the vertical M3 tracks. In a crowded
# area the router leaves wires beside or across such pads, and routing the
# marked nets again on their guides leaves more markers than it mends
# (run 38). So each stack that a marker names goes: its M3 and M4 pads and
# its V2, V3 and V4 cuts. The rail keeps the stacks at its net's other
# straps, 2.976 um apart, so the grid stays in one piece. The signal nets of
# any other marker, with the cells of earlier DRT-1231 stops, are routed
# again on their guides.
proc supply_stack {supply box} {
  # The supply's M3 and M4 boxes and V2 to V4 vias within 45 nm of the marker
  # name the stack; the stack is every such box of the supply centred within
  # 70 nm across and 30 nm along the rail of the first one found.
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {round(0.045 * $dbu)}]
  lassign $box x0 y0 x1 y1
  set candidates {}
  foreach swire [[$::block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer in {M3 M4 M2/M3 M3/M4 M4/M5}} {
        lappend candidates $sbox
      }
    }
  }
  set centre {}
  foreach sbox $candidates {
    if {[$sbox xMax] + $reach > $x0 && [$sbox xMin] - $reach < $x1 &&
        [$sbox yMax] + $reach > $y0 && [$sbox yMin] - $reach < $y1} {
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      break
    }
  }
  if {![llength $centre]} {
    return {}
  }
  lassign $centre cx cy
  set stack {}
  foreach sbox $candidates {
    if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $cx) < 0.07 * $dbu &&
        abs(([$sbox yMin] + [$sbox yMax]) / 2 - $cy) < 0.03 * $dbu} {
      lappend stack $sbox
    }
  }
  return [list $centre $stack]
}

proc mend_markers {} {
  set dbu [$::block getDbUnitsPerMicron]
  set stacks 0
  set reroute {}
  set left {}
  foreach marker $::markers {
    lassign $marker type layer box supply signals
    set place [format "(%.3f, %.3f)" {*}[lmap value [lrange $box 0 1] {expr {$value / double($dbu)}}]]
    set found {}
    if {$supply ne ""} {
      set found [supply_stack $supply $box]
    }
    if {[llength $found]} {
      lassign $found centre stack
      foreach sbox $stack {
        odb::dbSBox_destroy $sbox
      }
      incr stacks
      puts [format "Marker round: %s on %s at %s: %s stack at (%.3f, %.3f) removed, %d boxes" $type $layer $place \
        $supply {*}[lmap value $centre {expr {$value / double($dbu)}}] [llength $stack]]
    } else {
      puts "Marker round: $type on $layer at $place: [llength $signals] nets routed again"
      lappend left $marker
      foreach net $signals {
        dict set reroute $net 1
      }
    }
  }
  foreach net [access_nets] {
    dict set reroute $net 1
  }
  puts "Marker round: $stacks supply stacks removed, [llength $left] markers left to the router, [dict size $reroute] nets routed again"
  if {[dict size $reroute]} {
    remove_fillers
    destroy_wires [dict keys $reroute]
    detailed_route_unrouted $::build/5_eco_drc.rpt
  } else {
    # No net was routed again: the router's check runs in a window of 2 um
    # around each mended marker (over the whole die it took more than the
    # machine's 47 GB).
    set report [open $::build/5_eco_drc.rpt w]
    set margin [expr {2 * $dbu}]
    set index 0
    foreach marker $::markers {
      set window [lmap value [lindex $marker 2] sign {-1 -1 1 1} {expr {$value + $sign * $margin}}]
      set file $::build/5_eco_drc_window$index.rpt
      drt::check_drc -box $window -output_file $file
      set window_report [open $file]
      puts -nonewline $report [read $window_report]
      close $window_report
      file delete $file
      incr index
    }
    close $report
  }
}

# An unconverged route leaves thousands of marked nets, which this stage cannot
# route again one by one. It then keeps the routed database as it stands, with
# its markers.
set marker_limit 2000
if {$round eq "markers"} {
  mend_markers
} elseif {[dict size $marker_nets] > $marker_limit} {
  puts "ECO: [dict size $marker_nets] nets in the router's markers, over $marker_limit; the route stands as it is"
  file copy -force $build/5_route_drc.rpt $build/5_eco_drc.rpt
} elseif {$setup_slack < 0 || $hold_slack < $hold_goal || $electrical || [dict size $marker_nets] ||
    [llength $crossing_nets]} {
  remove_fillers
  set before [cell_snapshot]

  # LONG WIRES
  split_long_wires $build/5_eco_slew.rpt

  # REPAIR
  # Extracted slews run up to a fifth over the global route's estimate, so
  # slew is repaired with that much margin. Buffers are never removed, which
  # keeps every old net.
  repair_design -slew_margin 20
  # Setup is repaired 10 ps past zero on the estimate, since the nets routed
  # again come back longer than it.
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
  }
  repair_timing -hold -hold_margin [expr {$hold_goal + 2}] -skip_buffer_removal

  # HOLD LEFT OVER
  # repair_timing -hold gives up on an endpoint whose setup slack cannot take
  # the buffer it would choose (RSZ-0064). Such an endpoint gets one BUFx2 of
  # its own, ahead of a port's own buffer where the endpoint is a port, in the
  # fastest flavour that lifts hold past the goal. Setup keeps 12 ps on this
  # estimate, since routing takes up to 7 ps more of it (the slice's rr_valid).
  set left {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_goal -group_path_count 20 -endpoint_path_count 1] {
    lappend left [$path pin]
  }
  set mended 0
  foreach endpoint $left {
    set pin $endpoint
    set port [$block findBTerm [get_full_name $pin]]
    if {$port ne "NULL"} {
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inputs [lmap input [[$iterm getInst] getITerms] {
            expr {[$input isInputSignal] ? [$input getName] : [continue]}
          }]
          if {[llength $inputs] == 1} {
            set pin [get_pins [lindex $inputs 0]]
          }
        }
      }
    }
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name hold_left_buffer -net_name hold_left_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set best {}
    foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
      replace_cell $buffer $cell
      set hold [get_property $endpoint slack_min]
      set setup [get_property $endpoint slack_max]
      puts [format "Hold left at %s with %s: hold %.1f ps, setup %.1f ps" [get_full_name $endpoint] $cell $hold $setup]
      if {$setup >= 12 && (![llength $best] || $hold > [lindex $best 1])} {
        set best [list $cell $hold]
      }
      if {$setup >= 12 && $hold >= $hold_goal + 1} {
        break
      }
    }
    if {[llength $best]} {
      replace_cell $buffer [lindex $best 0]
      puts "Hold left at [get_full_name $endpoint]: [lindex $best 0] kept"
      incr mended
    } else {
      replace_cell $buffer BUFx2_ASAP7_75t_SL
    }
  }
  puts "Hold endpoints mended by hand: $mended of [llength $left]"

  legalize_changed $before
  set touched [nets_to_reroute $before [concat [dict keys $marker_nets] $crossing_nets [access_nets]]]

  # REROUTE LIMIT
  # The incremental route sees every wired net's track as free, so a large
  # reroute lands on the wires that stay. A fifth of the slice's signal nets
  # routes again clean (run 25); on the combine, half of its nets, or even its
  # changed cells' nets alone, leave tens of thousands of markers (runs 26 and
  # 30). Above a quarter of the signal nets the
  # routed database stands as it is, with its misses, and the level needs a
  # new route rather than an ECO.
  set signal_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      incr signal_nets
    }
  }
  if {[llength $touched] > $signal_nets / 4 && [llength $markers]} {
    puts "ECO: [llength $touched] nets to route again, over a quarter of $signal_nets signal nets; the stage runs again as the marker round"
    exit 4
  }
  if {[llength $touched] > $signal_nets / 4} {
    puts "ECO: [llength $touched] nets to route again, over a quarter of $signal_nets signal nets; the routed database stands as it is"
    # A copy keeps its source's date; make needs the stage's own.
    foreach {source target} {5_route.odb 5_eco.odb 5_route_drc.rpt 5_eco_drc.rpt} {
      file copy -force $build/$source $build/$target
      file mtime $build/$target [clock seconds]
    }
    puts "ECO run time [expr {[clock seconds] - $start}] s"
    exit
  }
  destroy_wires $touched
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $touched] nets rerouted"
  global_route_unrouted
  set crossing_nets [guides_across_macros $touched]
  puts "Rerouted nets whose guides cross a macro: [llength $crossing_nets]"
  detailed_route_unrouted $build/5_eco_drc.rpt
} else {
  puts "ECO: the routed database meets its margins and stands"
}

write_stage 5_eco.odb

# REPORT
extract_routed $build/5_eco.spef $corners
puts "=== $level ECO"
set violations 0
if {[file exists $build/5_eco_drc.rpt]} {
  set report [open $build/5_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
puts "router violations after the ECO: $violations"
set antenna_violations [check_antennas -report_file $build/5_eco_antenna.rpt]
puts "antenna violations $antenna_violations"
report_clock_figures $corners
report_hold_share
puts "Extracted: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"

# SLEW LEFT OVER
# The round above routes again the nets of every cell near a changed cell, and
# some come back longer and break the slew limit, each driven by a flip-flop
# of the smallest size or a BUFx2 over tens of um (run 25). A driver whose net
# breaks the limit on the extracted wires first takes the fastest flavour of
# its own footprint, which moves no wire. A net still over the limit is split
# by a buffer halfway to its far loads, and only the split nets and the nets on
# the new buffers' neighbours are routed again, with no other repair. The
# marker round repairs nothing, so it leaves slew as the route has it.
if {$round ne "markers" && [sta::max_slew_violation_count]} {
  lassign [slew_violations $build/5_eco_slew_left.rpt] left_nets far_loads
  set swapped 0
  dict for {name net} $left_nets {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} fastest] && [llength [get_lib_cells -quiet */$fastest]]} {
        replace_cell [get_cells [$inst getName]] $fastest
        incr swapped
      }
    }
  }
  puts "Slew left over: [dict size $left_nets] nets, $swapped drivers in their fastest flavour, [sta::max_slew_violation_count] pins still over"
  if {[sta::max_slew_violation_count]} {
    remove_fillers
    set before [cell_snapshot]
    split_long_wires $build/5_eco_slew_left.rpt
    legalize_changed $before
    set split_nets {}
    dict for {name net} $left_nets {
      lappend split_nets [sta::sta_to_db_net $net]
    }
    set touched [unroute_changed $before $split_nets]
    puts "Slew round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $touched] nets rerouted"
    global_route_unrouted
    detailed_route_unrouted $build/5_eco_drc.rpt
    write_stage 5_eco.odb
    extract_routed $build/5_eco.spef $corners
    set violations 0
    set report [open $build/5_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
    puts "router violations after the slew round: $violations"
  } else {
    write_stage 5_eco.odb
  }
  puts "Extracted after the slew round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
}
report_check_types -max_slew -max_capacitance -violators -digits 1
report_corner_slack "Extracted, scan_en free"
hold_scan_enable
report_corner_slack "Extracted, functional mode"
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1
puts "ECO run time [expr {[clock seconds] - $start}] s"
