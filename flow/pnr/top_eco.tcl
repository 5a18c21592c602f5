source [file dirname [info script]]/top_views.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/access.tcl
set start [clock seconds]
set ::clock_tree_built 1

# ROUTED DATABASE
# The extracted wires are read ahead of the SDC, as sign-off reads them, since
# the port delays count from the register nearest the mean clock arrival,
# chosen when the SDC is read. Each partition is timed by its final view of
# the corner.
set corners {SS FF}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners role {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  foreach partition $partitions {
    read_liberty -corner $corner [partition_view $partition $role]
  }
}
read_db $build/5_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_flow_dont_use
set_propagated_clock [all_clocks]
if {[llength $placement_views]} {
  error "the ECO needs the partitions' final views: [join $view_notes {, }]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VIOLATIONS
# A round runs where setup fails, hold is under the margin, a slew or load
# limit is broken, or a net must be routed again. Hold keeps 10 ps, as the
# top's repair does, with shift paths included.
set hold_goal 10.0
report_top_slack "Routed"
free_scan_enable
set ss [sta::find_scene SS]
set ff [sta::find_scene FF]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
set hold_slack [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ff min]],
                          [sta::time_sta_ui [sta::worst_slack_scene $ss min]])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Routed: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
report_hold_share

# FIGURES FOR THE CHOICE OF DATABASE
# The worst setup and hold slack over both corners with scan_en free, and the
# slew and load violations, on the extracted wires. The stage keeps its own
# database only where these are no worse than the routed database's.
proc eco_figures {} {
  free_scan_enable
  set figures [dict create]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures load [sta::max_capacitance_violation_count]
  return $figures
}
set routed_figures [eco_figures]

# UNGATED REGISTERS IN THE EAST PART
# The ungated buffer hangs on the west bar end's band buffer, and the tree
# that the tree stage builds below it spans the west part. A register of that
# branch in the east part is reached over a wire across the top, and clocked
# late against the port registers (tx_tvalid's register, beside its port),
# which a buffer halfway along the wire does not mend (run 36). Such registers
# are clocked instead from a twin of the ungated buffer on the east bar end's
# band buffer (which then drives two cells, as the west one does), through a
# chain of delay buffers beside them that brings their mean arrival nearest
# the port registers' mean at SS and FF, as the tree stage matches its taps.
# The west tree's buffers that then drive nothing are removed.
proc ungated_east_pins {} {
  set ungated [$::block findInst htree_ungated]
  if {$ungated eq "NULL"} {
    error "ECO: the H-tree's ungated buffer htree_ungated is missing"
  }
  set area [lindex [[$::block findRegion top_east] getBoundaries] 0]
  set found {}
  set nets [list [[$ungated findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        # The tree builder's dummy loads drive nothing.
        set drives 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set drives 1
          }
        }
        if {!$drives} {
          continue
        }
        error "ECO: [$inst getName]/[[$iterm getMTerm] getName] ($master) on the ungated tree is neither a buffer nor a clock pin"
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Buffers below the H-tree whose output drives nothing are removed, with
# their nets, up the tree for as long as that leaves another such buffer.
proc remove_idle_clock_buffers {nets} {
  set removed {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $input
  }
  return $removed
}

set east_pins [ungated_east_pins]
puts "Ungated registers in the east part: [llength $east_pins] ([join [lmap iterm $east_pins {[$iterm getInst] getName}] {, }])"

# ROUTER MARKERS
# Every signal net named in the detailed router's last markers gets a new
# global route, except the H-tree's own nets, which keep the guides of the
# shape that the tree stage sets.
set marker_nets {}
set tree_markers {}
file delete -force $build/5_eco_drc.rpt
set markers 0
if {[file exists $build/5_route_drc.rpt]} {
  set report [open $build/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $line] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        dict set tree_markers [$net getName] 1
      } else {
        dict set marker_nets $net 1
      }
    }
  }
  close $report
}
puts "Router markers after routing: $markers"
puts "Nets in the router's last markers: [dict size $marker_nets], H-tree nets on their old guides: [dict keys $tree_markers]"

# GUIDES ACROSS PARTITIONS
# A guide on a layer that a partition's abstract obstructs, inside its
# outline less two grid cells on every side, marks a net that crosses the
# partition below M6. The partitions' edges lie off the grid-cell lines, so
# a guide in a cell that straddles an edge reaches up to one cell inside.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set gcell [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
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
puts "Nets whose guides cross a partition: [llength $crossing_nets]"

# A point (dbu) moved out of any partition to the nearest channel, for a new
# cell that the legalizer must find a row for.
proc outside_partitions {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set margin [expr {round(1.0 * $::dbu)}]
    set exits [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
  }
  return [list $x $y]
}

# Hold buffers stay under 8% of cell area, the specification's limit.
proc hold_area {} {
  set hold 0.0
  set total 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [list $hold $total]
}
set hold_share_limit 0.079

set marker_limit 2000
set rerouted 0
if {[dict size $marker_nets] > $marker_limit} {
  puts "ECO: [dict size $marker_nets] nets in the router's markers, over $marker_limit; the route stands as it is"
  file copy -force $build/5_route_drc.rpt $build/5_eco_drc.rpt
} elseif {$setup_slack < 0 || $hold_slack < $hold_goal || $electrical || [dict size $marker_nets] ||
    [llength $crossing_nets] || [llength $east_pins]} {
  # Every cell as it stands, to find what the repair adds, resizes or moves
  set rerouted 1
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # The twin of the ungated buffer and its delay chain (see UNGATED REGISTERS
  # IN THE EAST PART above).
  if {[llength $east_pins]} {
    set band [$block findInst htree_band_east]
    set ungated [$block findInst htree_ungated]
    if {$band eq "NULL"} {
      error "ECO: the H-tree's east band buffer htree_band_east is missing"
    }
    set ::east_names [lmap iterm $east_pins {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set ::east_target {}
    foreach corner {SS FF} {
      set latencies [register_latencies $corner]
      set values {}
      foreach pin [port_register_pins] {
        if {[dict exists $latencies $pin] && $pin ni $::east_names} {
          lappend values [dict get $latencies $pin]
        }
      }
      lappend ::east_target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    proc east_arrival {corner} {
      set values [lmap pin $::east_names {pin_latency $pin $corner}]
      return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    proc east_miss {} {
      return [tcl::mathfunc::max [expr {abs([east_arrival SS] - [lindex $::east_target 0])}] \
        [expr {abs([east_arrival FF] - [lindex $::east_target 1])}]]
    }
    puts [format "Ungated east, before: %.1f ps at SS, %.1f ps at FF; port registers' mean %.1f ps at SS, %.1f ps at FF" \
      [east_arrival SS] [east_arrival FF] {*}$::east_target]

    lassign [$band getLocation] x y
    set twin [odb::dbInst_create $block [$ungated getMaster] htree_ungated_east]
    $twin setLocation $x [expr {$y - [[$ungated getMaster] getHeight]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$band findITerm Y] getNet]
    set head [odb::dbNet_create $block htree_ungated_east_out]
    $head setSigType CLOCK
    [$twin findITerm Y] connect $head
    set old_nets {}
    foreach iterm $east_pins {
      dict set old_nets [$iterm getNet] 1
      $iterm disconnect
      $iterm connect $head
    }
    puts "West tree buffers removed: [join [remove_idle_clock_buffers [dict keys $old_nets]] {, }]"

    set sum_x 0
    set sum_y 0
    foreach iterm $east_pins {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set chain_x [expr {$sum_x / [llength $east_pins]}]
    set chain_y [expr {$sum_y / [llength $east_pins]}]
    set delay_masters [lmap name {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {
      [ord::get_db] findMaster $name
    }]
    set error [east_miss]
    set added 0
    while {$added < 24} {
      set input [[lindex $east_pins 0] getNet]
      set index [expr {$added + 1}]
      set feed [odb::dbNet_create $block htree_ungated_east_delay_$index]
      $feed setSigType CLOCK
      set delay [odb::dbInst_create $block [lindex $delay_masters 0] htree_ungated_east_delay_buffer_$index]
      $delay setLocation $chain_x $chain_y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $feed
      foreach iterm $east_pins {
        $iterm disconnect
        $iterm connect $feed
      }
      set best {}
      foreach master $delay_masters {
        $delay swapMaster $master
        set trial [east_miss]
        if {$best eq {} || $trial < [lindex $best 0]} {
          set best [list $trial $master]
        }
      }
      if {[lindex $best 0] >= $error} {
        foreach iterm $east_pins {
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $feed
        break
      }
      $delay swapMaster [lindex $best 1]
      set error [lindex $best 0]
      incr added
    }
    puts [format "Ungated east: %d delay buffers, %.1f ps at SS, %.1f ps at FF (unrouted wires of the new nets not counted)" \
      $added [east_arrival SS] [east_arrival FF]]

    # Hold buffers that the repair stage put ahead of these registers' data
    # inputs for their late clock cost setup time once the clock comes
    # earlier. Each comes off where every endpoint behind it keeps the hold
    # goal, or its own slack where that was under the goal, in both corners.
    set hold_off {}
    foreach iterm $east_pins {
      set inst [$iterm getInst]
      if {[$inst findITerm D] eq "NULL"} {
        continue
      }
      set d_pin [sta::get_port_pin_error pin "[$inst getName]/D"]
      foreach cell [get_fanin -to $d_pin -flat -only_cells -levels 12] {
        set buffer [sta::sta_to_db_inst $cell]
        if {$buffer eq "NULL" || ![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
          continue
        }
        set ends [get_fanout -from [sta::get_port_pin_error pin "[$buffer getName]/Y"] -flat -endpoints_only]
        set before_slack [lmap end $ends {get_property $end slack_min}]
        set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        foreach load $loads {
          $load disconnect
          $load connect $input
        }
        set kept 1
        foreach end $ends old $before_slack {
          if {[get_property $end slack_min] < min($old, $hold_goal)} {
            set kept 0
          }
        }
        if {$kept} {
          lappend hold_off [$buffer getName]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
        } else {
          foreach load $loads {
            $load disconnect
            $load connect $output
          }
        }
      }
    }
    puts "Hold buffers taken off ahead of them: [llength $hold_off] ([join $hold_off {, }])"
  }

  # LONG WIRES
  # A wire whose own resistance breaks the slew limit whatever drives it is
  # split first by a buffer halfway between its driver and the far loads that
  # break the limit. repair_design estimates a changed net along the straight
  # path and leaves such wires. A point over a partition moves to the nearest
  # channel. Clock nets are left to the tree.
  report_check_types -max_slew -violators > $build/5_eco_slew.rpt
  set long_nets {}
  set far_loads {}
  set report [open $build/5_eco_slew.rpt]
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
    lassign [outside_partitions [expr {([lindex $driver 0] + $load_x) / 2}] \
      [expr {([lindex $driver 1] + $load_y) / 2}]] x y
    insert_buffer -load_pins [lmap load $loads {lindex $load 0}] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name split_buffer -net_name split_net
    incr split
  }
  puts "Long wires split: $split"

  # LONG CLOCK WIRES
  # A clock net below the H-tree whose wire runs more than 120 um from its
  # driver to a load gets a buffer halfway to those loads, as a long signal
  # wire does. The ungated registers in the east part have a source of their
  # own (above), and the tree's own levels span up to about 100 um, so on the
  # routed top no net is split; the H-tree's nets carry its wire rule and are
  # left to it.
  set clock_split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 120.0 * $dbu} {
        lappend loads [list $iterm $x $y]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    lassign [outside_partitions [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] x y
    set pins {}
    foreach load $loads {
      set iterm [lindex $load 0]
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        error "ECO: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins $pin
    }
    puts "Long clock wire [$net getName]: [llength $pins] loads over 120 um, buffer at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_split_buffer -net_name clock_split_net
    incr clock_split
  }
  puts "Long clock wires split: $clock_split"

  # REPAIR
  # Extracted slews run up to a fifth over the estimate, so slew is repaired
  # with that margin. Buffers are never removed, which keeps every old net.
  # Setup misses at the root gates' enables are out of a repair's reach, so
  # setup repair is bounded in passes.
  repair_design -slew_margin 20
  if {$setup_slack < 0} {
    repair_timing -setup -repair_tns 100 -max_passes 50 -skip_buffer_removal
  }

  # PORT PATHS
  # The port budgets include the wire between a port and its own buffer,
  # which the placer can leave tens of um long (run 37). Where a
  # port's path has less than 20 ps of setup slack, an input port's buffer
  # moves beside its pin, and an output port's buffer takes the size that
  # gives the port the most slack, the other cells of its worst path the
  # fastest flavour. The extracted wire of a moved buffer's old place stands
  # until the route, so the move is timed only there.
  set port_margin 20.0
  proc port_slack {name} {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    if {$path eq ""} {
      error "ECO: no setup path ends at the port $name"
    }
    return [get_property $path slack]
  }
  set core [$block getCoreArea]
  set moved {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max $port_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    set port_name [get_full_name [get_property $path startpoint]]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [dict exists $moved $port_name]} {
      continue
    }
    dict set moved $port_name 1
    set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    # The rows' end caps and taps line the core's edge: the buffer goes 2 um
    # inside it, for the legaliser to put on a free site.
    set pin [$port getBBox]
    set inset [expr {round(2.0 * $dbu)}]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < 10 * $dbu} {
      continue
    }
    $inst setLocation $x $y
    puts [format "Input port %s (%.1f ps): %s moved to its pin from %.1f um away" $port_name \
      [get_property $path slack] [$inst getName] [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
  }
  set sized 0
  set swapped 0
  # The paths are found afresh after each change, which ends the old ones.
  set outputs {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -slack_max $port_margin \
      -group_path_count 100 -endpoint_path_count 1] {
    lappend outputs [get_full_name [get_property $path endpoint]]
  }
  foreach name $outputs {
    set before_slack [port_slack $name]
    set port [$block findBTerm $name]
    set driver [expr {$port eq "NULL" ? "NULL" : [[$port getNet] getFirstOutput]}]
    if {$driver ne "NULL"} {
      set buffer [get_cells [string map {[ \\[ ] \\]} [[$driver getInst] getName]]]
      set current [get_property $buffer ref_name]
      if {[string match BUF* $current]} {
        set best [list [port_slack $name] $current]
        foreach cell {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
          replace_cell $buffer $cell
          set slack [port_slack $name]
          if {$slack > [lindex $best 0]} {
            set best [list $slack $cell]
          }
        }
        replace_cell $buffer [lindex $best 1]
        if {[lindex $best 1] ne $current} {
          incr sized
        }
      }
    }
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0] points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      if {[regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} fastest] && [llength [get_lib_cells -quiet */$fastest]]} {
        replace_cell $cell $fastest
        incr swapped
      }
    }
    puts [format "Output port %s: %.1f ps before, %.1f ps after" $name $before_slack [port_slack $name]]
  }
  puts "Output ports: $sized port buffers resized, $swapped cells given the fastest flavour"

  # Hold repair gets the buffer count that the hold buffers' share of cell
  # area leaves, counted in BUFx2 cells, and stops with RSZ-0060 at it. It
  # runs only where that leaves a buffer for each endpoint that misses hold.
  # Fewer mean misses from skew between the tree's branches, which the tree
  # must mend, and on the routed top with 4,093 such endpoints the repair
  # ran 30 minutes without inserting a buffer.
  lassign [hold_area] hold total
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
  set room [expr {int(($hold_share_limit * $total - $hold) / (1 - $hold_share_limit) / $buffer_area)}]
  set cells [llength [$block getInsts]]
  set hold_misses [sta::endpoint_violation_count min]
  puts [format "Hold buffers: %.2f%% of cell area, room for %d more, %d endpoints miss hold" \
    [expr {100 * $hold / $total}] [expr {max($room, 0)}] $hold_misses]
  if {$room > 20 && $room - 20 >= $hold_misses} {
    set percent [expr {100.0 * ($room - 20) / $cells}]
    if {[catch {repair_timing -hold -hold_margin [expr {$hold_goal + 2}] -skip_buffer_removal \
        -max_buffer_percent $percent} message]} {
      puts "Hold repair stopped: $message"
    }
  } else {
    puts "Hold repair left out: the tree's skew must close these misses first"
  }

  # HOLD LEFT OVER
  # repair_timing -hold gives up on an endpoint whose setup slack cannot take
  # the buffer it would choose (RSZ-0064). Each of the 20 worst such endpoints
  # gets one BUFx2 of its own, ahead of a port's own buffer where the endpoint
  # is a port, in the fastest flavour that lifts hold past the goal with 12 ps
  # of setup left. An endpoint more than 20 ps short needs more than one
  # buffer and is left.
  set left {}
  if {$room > 0} {
    foreach path [find_timing_paths -path_delay min -slack_max $hold_goal -group_path_count 20 -endpoint_path_count 1] {
      if {[get_property [$path pin] slack_min] > -20.0} {
        lappend left [$path pin]
      }
    }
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
  hold_scan_enable

  # LEGALIZATION
  # Unchanged cells are locked, so that only new, resized and moved ones
  # move. New cells inside a band part join its group.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement -max_displacement {80 80}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A cell left off its site costs an hour of routing and ends in router
  # markers (run 37), so the stage stops here.
  if {[catch {check_placement -verbose} message]} {
    error "ECO: the legalised placement fails its check: $message"
  }

  # NETS ROUTED AGAIN
  # Nets on a new, resized or moved cell, the marked nets and those whose
  # guides cross a partition get new global routes.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [concat [dict keys $marker_nets] $crossing_nets] {
    dict set touched $net 1
  }

  # ACCESS RETRIES
  # A DRT-1231 (a pin without access point) ends the stage with exit code 3,
  # and its make rule runs it again with the nets of every named cell given
  # new global routes too, as the partitions' ECO does.
  set ::access_file $build/5_eco_access.txt
  foreach net [access_nets] {
    dict set touched $net 1
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets given new global routes"

  # GLOBAL ROUTE
  # A plain global route in a new session takes only the nets without wires.
  # The settings are the route stage's: the band parts keep half of M2 and M3
  # for pin access, and the tree's inner nets stay on M6 and M7.
  set_global_routing_layer_adjustment M2-M7 0.25
  foreach side {west east} {
    set area [lindex [[$block findRegion top_$side] getBoundaries] 0]
    set box [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {expr {double($value) / $dbu}}]
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 0.5
    }
  }
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion -congestion_report_file $build/5_eco_congestion.rpt
  set crossing_nets [guides_across_macros [dict keys $touched]]
  puts "Rerouted nets whose guides cross a partition: [llength $crossing_nets]"

  # EVERY WIRE ROUTED AGAIN ON ITS GUIDES
  # The detailed router keeps a wire that it does not route at the layout's
  # own spacing only, not at the spacing of the wire's non-default rule, and
  # an incremental route of the changed nets stops with DRT-1231 on registers
  # that no change touched. Every other wire, the H-tree's included, is
  # therefore taken off too, and the router routes every net in one run, as
  # the route stage does, on the guides of the route stage's global route,
  # which every other net keeps, so that its wires follow the paths that the
  # repair above was timed on.
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {![llength [$net getGuides]]} {
      error "ECO: [$net getName] has no guides to route again on"
    }
    odb::dbWire_destroy $wire
    incr kept
  }
  puts "ECO: $kept nets routed again on the route stage's guides"

  # ROUTING AND FILL
  detailed_route_or_retry -output_drc $build/5_eco_drc.rpt -droute_end_iter 8 -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  if {[catch {check_placement -verbose} message]} {
    puts "Placement check after fill: $message"
  }
  global_connect
} else {
  puts "ECO: the routed database meets its margins and stands"
}

write_stage 5_eco.odb

# REPORT
# A fault in the report must not cost the checkpoint, which make would delete
# with a failed stage.
puts "=== $level ECO"
set violations 0
if {[file exists $build/5_eco_drc.rpt]} {
  set report [open $build/5_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
puts "router violations after the ECO: $violations"
if {[catch {
  extract_routed $build/5_eco.spef $corners
  puts "Extracted: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/5_eco_electrical.rpt
  report_top_slack "Extracted"
  report_hold_share
  report_checks -path_delay max -scenes SS -digits 1 -format end -group_path_count 5
  report_checks -path_delay min -scenes FF -digits 1 -format end -group_path_count 5
  set eco_figures [eco_figures]
  hold_scan_enable
} message]} {
  puts "Report after the ECO stopped: $message"
}

# CHOICE OF DATABASE
# The stage's route stands only where it has no more router markers than the
# routed database, no less setup slack in either corner and no more slew or
# load violations. No step of this stage repairs hold, and every wire is
# routed again, so hold may move either way: up to 5 ps less hold slack in a
# corner is accepted. Otherwise the routed database stands as the stage's
# result, with its SPEF and router report. Without figures for the stage's
# route there is no choice to make, and the stage fails.
if {$rerouted} {
  if {![info exists eco_figures]} {
    puts "ECO run time [expr {[clock seconds] - $start}] s"
    error "ECO: no figures on the extracted route, so the better database cannot be chosen"
  }
  set worse {}
  if {$violations > $markers} {
    lappend worse "router markers $violations against $markers"
  }
  foreach key {setup_SS setup_FF} {
    if {[dict get $eco_figures $key] < [dict get $routed_figures $key]} {
      lappend worse [format "%s %.1f ps against %.1f ps" $key [dict get $eco_figures $key] [dict get $routed_figures $key]]
    }
  }
  foreach key {hold_SS hold_FF} {
    if {[dict get $eco_figures $key] < [dict get $routed_figures $key] - 5.0} {
      lappend worse [format "%s %.1f ps against %.1f ps" $key [dict get $eco_figures $key] [dict get $routed_figures $key]]
    }
  }
  foreach key {slew load} {
    if {[dict get $eco_figures $key] > [dict get $routed_figures $key]} {
      lappend worse [format "%s violations %d against %d" $key [dict get $eco_figures $key] [dict get $routed_figures $key]]
    }
  }
  foreach key {setup_SS setup_FF hold_SS hold_FF slew load} {
    puts [format "Choice: %s routed %s, ECO %s" $key [dict get $routed_figures $key] [dict get $eco_figures $key]]
  }
  if {[llength $worse]} {
    # The stage's own route is kept aside for reading. A copy keeps its
    # source's date; make needs the stage's own.
    foreach name {5_eco.odb 5_eco.spef 5_eco_drc.rpt} {
      if {[file exists $build/$name]} {
        file copy -force $build/$name $build/[string map {5_eco 5_eco_rejected} $name]
      }
    }
    foreach {source target} {5_route.odb 5_eco.odb 5_route.spef 5_eco.spef 5_route_drc.rpt 5_eco_drc.rpt} {
      file copy -force $build/$source $build/$target
      file mtime $build/$target [clock seconds]
    }
    puts "ECO: the routed database stands, since the ECO's route is worse: [join $worse {; }]"
  } else {
    puts "ECO: the ECO's route stands"
  }
}
puts "ECO run time [expr {[clock seconds] - $start}] s"
