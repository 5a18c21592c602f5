source [file dirname [info script]]/top_views.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/tap_report.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_top 4_htree.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[llength $placement_views]} {
  error "repair needs the partitions' final views: [join $view_notes {, }]"
}

# Clock wires are estimated on M6 and M7, as the H-tree stage left them.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
report_top_slack "With the H-tree"

# GATED BRANCHES
# The tree builder balances each local gate's branch on its own, so the
# registers behind a band part's local gates do not meet its tap's own
# registers. Each branch is reported against them. A gate whose registers come
# early at both corners by more than half a delay buffer gets a chain of one
# buffer size ahead of its clock pin, of the length that lands nearest, with
# the buffer's delay at each corner measured once. A late branch is left as
# it is: moved up its tap's tree it gained port skew but lost hold.
set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set branch_count 0
proc delay_ahead {pin} {
  set input [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set index [incr ::branch_count]
  set feed [odb::dbNet_create $::block htree_branch_delay_$index]
  set delay [odb::dbInst_create $::block $::chain_master htree_branch_delay_buffer_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $pin disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $feed
  $pin connect $feed
  return $delay
}

set latencies [clock_latencies]
set taps [find_taps]
set needs {}
foreach tap {west east ungated} {
  set output [tap_output $tap [dict get $taps $tap]]
  set own [tap_registers [$output getNet] 0]
  set means [lmap corner {SS FF} {mean_of $own [dict get $latencies $corner]}]
  set frontier [list [$output getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
        continue
      }
      set next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend frontier $next
      }
      if {![string match ICG* $master]} {
        continue
      }
      set pins [tap_registers $next 0]
      if {[catch {lmap corner {SS FF} mean $means {expr {$mean - [mean_of $pins [dict get $latencies $corner]]}}} need]} {
        puts "Gated branch [$inst getName] ($tap, [llength $pins] registers): no latency, left"
        continue
      }
      puts [format "Gated branch %s (%s, %d registers): %.1f ps at SS, %.1f ps at FF before its tap's registers" \
        [$inst getName] $tap [llength $pins] {*}$need]
      if {[lindex $need 0] >= 12.0 && [lindex $need 1] >= 6.0} {
        dict set needs $inst $need
      }
    }
  }
}
if {[dict size $needs]} {
  set probe_pin [[lindex [dict keys $needs] 0] findITerm CLK]
  set probe_name [iterm_name $probe_pin]
  set before [lmap corner {SS FF} {pin_latency $probe_name $corner}]
  set probe [delay_ahead $probe_pin]
  estimate_parasitics -placement
  set steps [lmap corner {SS FF} value $before {expr {max([pin_latency $probe_name $corner] - $value, 1.0)}}]
  set input [[$probe findITerm A] getNet]
  set feed [$probe_pin getNet]
  $probe_pin disconnect
  odb::dbInst_destroy $probe
  odb::dbNet_destroy $feed
  $probe_pin connect $input
  puts [format "Branch delay buffer: %.1f ps at SS, %.1f ps at FF" {*}$steps]
  dict for {gate need} $needs {
    set best [list 0 [tcl::mathfunc::max {*}$need]]
    for {set length 1} {$length <= 12} {incr length} {
      set miss [tcl::mathfunc::max \
        [expr {abs([lindex $need 0] - $length * [lindex $steps 0])}] \
        [expr {abs([lindex $need 1] - $length * [lindex $steps 1])}]]
      if {$miss < [lindex $best 1]} {
        set best [list $length $miss]
      }
    }
    for {set index 0} {$index < [lindex $best 0]} {incr index} {
      delay_ahead [$gate findITerm CLK]
    }
    puts [format "Gated branch %s: %d delay buffers, %.1f ps from the target" [$gate getName] {*}$best]
  }
  join_fences
  detailed_placement -max_displacement {80 80}
  estimate_parasitics -placement
}
set latencies [clock_latencies]
report_port_skew $latencies
report_top_slack "Gated branches matched"

# ROOT GATE ENABLES
# Each root gate captures its enable at its own clock, about 350 ps before the
# registers behind it, so the enable logic has well under a cycle. The placer
# puts the logic between registers or partition pins and the seven enables for
# wire length among the band parts, up to 200 um from the gates. Each of its
# cells moves, a few times over, to the median of the pins on its nets, so
# that the logic gathers between its sources and the gates before repair
# buffers it.
proc enable_cone {} {
  set cone {}
  set frontier {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [on_port_clock [$inst findITerm CLK]]} {
      lappend frontier [$inst findITerm ENA]
    }
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $cone $driver]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set cone $driver 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier $input
      }
    }
  }
  return [dict keys $cone]
}

proc pin_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$iterm getInst] getLocation]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set cone [enable_cone]
set moved 0.0
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $cone {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_place $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      continue
    }
    lassign [$inst getLocation] x y
    set target_x [median $xs]
    set target_y [median $ys]
    # A band part's cell stays inside its fence.
    if {[$inst getGroup] ne "NULL"} {
      set region [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
      set target_x [expr {min(max($target_x, [$region xMin]), [$region xMax] - [[$inst getMaster] getWidth])}]
      set target_y [expr {min(max($target_y, [$region yMin]), [$region yMax] - [[$inst getMaster] getHeight])}]
    }
    set moved [expr {$moved + abs($target_x - $x) + abs($target_y - $y)}]
    $inst setLocation $target_x $target_y
  }
}
puts [format "Enable logic: %d cells moved toward their nets, %.0f um in all" [llength $cone] [expr {$moved / [$block getDbUnitsPerMicron]}]]
join_fences
detailed_placement -max_displacement {80 80}
estimate_parasitics -placement
report_top_slack "Enable logic placed"

# REPAIR
# The H-tree stage moved the root clock gates to their taps, which left their
# enable nets long and slow, so slew and capacitance are repaired first. The
# top's own paths are then repaired with the tree in place, shift paths
# included, so scan_en is free. Hold keeps 10 ps, as in the partitions, for
# what routing and flat timing take from the estimate.
repair_design
free_scan_enable
repair_timing -setup -repair_tns 100 -max_passes 200 -skip_buffer_removal
# The repair stops with RSZ-0060 at its buffer limit, and the stage then
# keeps what it inserted, so that the count is seen in the report.
if {[catch {repair_timing -hold -hold_margin 10 -skip_buffer_removal} message]} {
  puts "Hold repair stopped: $message"
}
hold_scan_enable

# LONG CLOCK LEAVES
# The global router keeps a tree's leaf nets, those that reach register clock
# pins, on the signal layers, so a leaf that crosses the combine goes round it
# on M2 to M5 and is clocked late (run 34). The registers of a leaf more than
# 60 um from its driver get a buffer beside them, so that the crossing is a
# tree net on M6 and M7.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [[$sink getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 60 * [$block getDbUnitsPerMicron]} {
      lappend far $sink
    }
  }
  if {![llength $far]} {
    continue
  }
  set index [incr leaf_count]
  lassign [[[lindex $far 0] getInst] getLocation] x y
  set feed [odb::dbNet_create $block htree_leaf_$index]
  $feed setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master htree_leaf_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  foreach sink $far {
    $sink disconnect
    $sink connect $feed
    puts "Long clock leaf [$net getName]: [[$sink getInst] getName] gets htree_leaf_buffer_$index"
  }
}
puts "Long clock leaves buffered: $leaf_count"

# LEGALISATION
# Repair cells inside a band part join its group. Those at a slice's pins
# land over the partition and move into the nearest channel.
join_fences
detailed_placement -max_displacement {80 80}
check_placement -verbose
global_connect

write_stage 4_repair.odb

# REPORT
estimate_parasitics -placement
puts "=== $level repair"
report_top_slack "After repair"
report_hold_share
report_slvt_share
report_checks -path_delay max -scenes SS -digits 1 -format end -group_path_count 5
report_checks -path_delay min -scenes FF -digits 1 -format end -group_path_count 5
puts "repair run time [expr {[clock seconds] - $start}] s"
