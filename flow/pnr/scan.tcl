source [file dirname [info script]]/settings.tcl
set start [clock seconds]
load_stage 3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN PORTS
# The RTL declares one scan_in and one scan_out bit per chain, so the port
# count is the package's chain count for this level.
set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || $chain_count != [llength [get_ports scan_out*]]} {
  error "scan_in and scan_out do not declare the same number of chains"
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets reached from a net forward through buffers.
proc buffered_nets {net} {
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $reached $net]} {
      continue
    }
    dict set reached $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return [dict keys $reached]
}
set enable_nets [buffered_nets $scan_enable]

# Root port of a clock pin, traced back through buffers, inverters and clock
# gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock branch of a clock pin: the nearest clock gate upstream, traced back
# through buffers and inverters, or the root port where no gate lies between.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# CLOCK GATES
# Shift mode needs every gate open, so each test enable must hang on the
# scan_en tree.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ni $enable_nets} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "Clock gates: $gates, each enabled by scan_en"

# FLOPS BY CLOCK DOMAIN
# The floorplan stage made every flop an SDFH, with SE and SI on scan_en.
set domains {}
set unstitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
      error "[$inst getName] ($master) is a flop without scan"
    }
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "[$inst getName] has a clock that no port drives"
  }
  dict lappend domains $root $inst
  if {[[$inst findITerm SI] getNet] in $enable_nets} {
    incr unstitched
  }
}
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}
if {$unstitched != $flop_count} {
  error "[expr {$flop_count - $unstitched}] flops already have their SI off scan_en"
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops. A domain too large for
# its chains at the limit stops the stage with the count it needs.
set chain_limit 400
set needed 0
dict for {root flops} $domains {
  incr needed [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
}
if {$needed > $chain_count} {
  error "$flop_count flops need $needed chains of at most $chain_limit, the ports give $chain_count"
}
set shares {}
set assigned 0
dict for {root flops} $domains {
  set share [expr {max(($chain_count * [llength $flops]) / $flop_count,
                       ([llength $flops] + $chain_limit - 1) / $chain_limit)}]
  dict set shares $root $share
  incr assigned $share
}
while {$assigned < $chain_count} {
  set widest ""
  dict for {root flops} $domains {
    if {$widest eq "" || [llength $flops] / [dict get $shares $root] >
        [llength [dict get $domains $widest]] / [dict get $shares $widest]} {
      set widest $root
    }
  }
  dict incr shares $widest
  incr assigned
}

# ORDER BY LOCATION
# Coordinates are turned so that the scan pins' edge is the bottom (u along
# the edge, v away from it). Each chain takes a strip of equal flop count
# across the edge, runs away from the pins in the strip's near half and back
# in its far half. It then ends on one of the flops nearest to the pins, so
# that scan_out, which keeps a functional budget, leaves from a short wire.
# The long way back from a far strip is a shift path only.
set die [$block getDieArea]
lassign [port_centre scan_in[0]] pin_x pin_y
set distances [list \
  bottom [expr {$pin_y - [$die yMin]}] top [expr {[$die yMax] - $pin_y}] \
  left [expr {$pin_x - [$die xMin]}] right [expr {[$die xMax] - $pin_x}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

proc edge_frame {x y} {
  switch $::edge {
    bottom {return [list $x $y]}
    top {return [list $x [expr {-$y}]]}
    left {return [list $y $x]}
    right {return [list $y [expr {-$x}]]}
  }
}

# CLOCK BRANCHES
# Flops behind different clock gates arrive at different points of the tree,
# and a shift path between them needs hold buffers: nearly every scan input
# that takes hold buffers is fed from a flop behind another gate. So within each
# window of consecutive flops along a half strip the flops of one branch
# (gate, or the ungated root) run together, in order of distance, and each
# window starts on the branch that the window before ended on. The window
# bounds the extra wire.
set located {}
dict for {root flops} $domains {
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst {*}[edge_frame $x $y] $root \
      [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [clock_branch [$inst findITerm CLK]]]
  }
}

set branch_window [expr {[info exists ::env(BRANCH_WINDOW)] ? $::env(BRANCH_WINDOW) : 32}]
proc order_by_branch {entries direction} {
  set entries [lsort -integer -$direction -index 2 $entries]
  set ordered {}
  set last ""
  for {set first 0} {$first < [llength $entries]} {incr first $::branch_window} {
    set branches {}
    foreach entry [lrange $entries $first [expr {$first + $::branch_window - 1}]] {
      dict lappend branches [lindex $entry 5] $entry
    }
    # The window starts on the branch that the one before ended on.
    set names [dict keys $branches]
    if {$last in $names} {
      set names [concat [list $last] [lsearch -all -inline -not -exact $names $last]]
    }
    foreach name $names {
      lappend ordered {*}[dict get $branches $name]
      set last $name
    }
  }
  return $ordered
}

set chains {}
dict for {root flops} $domains {
  set members [lsearch -all -inline -index 3 -exact $located $root]
  set share [dict get $shares $root]
  set members [lsort -integer -index 4 $members]
  set tails [lsort -integer -index 1 [lrange $members 0 [expr {$share - 1}]]]
  set members [lsort -integer -index 1 [lrange $members $share end]]
  set size [llength $members]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {($strip * $size) / $share}]
    set last [expr {(($strip + 1) * $size) / $share - 1}]
    set group [lrange $members $first $last]
    set half [expr {[llength $group] / 2}]
    set outward [order_by_branch [lrange $group 0 [expr {$half - 1}]] increasing]
    set inward [order_by_branch [lrange $group $half end] decreasing]
    set order {}
    foreach entry [concat $outward $inward [list [lindex $tails $strip]]] {
      lappend order [lindex $entry 0]
    }
    lappend chains [list [lindex [lindex $group 0] 1] $root $order]
  }
}
# Chains in strip order along the edge meet the scan ports in their order.
set chains [lsort -integer -index 0 $chains]

# STITCHING
# SI leaves the scan_en tree for the previous flop's QN. ASAP7's scan flops
# have QN only, so every stage inverts the shifted bit. The port ends get a
# buffer each, and the tie cell that held scan_out low goes.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc new_buffer {name input output x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set report [open $build/scan_chains.txt w]
puts $report "# chain port_in port_out clock length"
# A link longer than 20 um leaves its flop through a buffer of its own, so
# that the flop's functional net does not carry the shift wire.
set long_link [expr {20 * $dbu}]
set links 0
set index 0
set link_length 0
foreach chain $chains {
  lassign $chain strip root order
  set scan_in scan_in\[$index\]
  set scan_out scan_out\[$index\]

  # Input port to the first SI
  set in_net [[$block findBTerm $scan_in] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    [$block findBTerm $scan_in] connect $in_net
  }
  if {[llength [$in_net getITerms]]} {
    error "$scan_in already drives cells"
  }
  set head_net [odb::dbNet_create $block scan_head_$index]
  lassign [port_centre $scan_in] x y
  new_buffer scan_in_buffer_$index $in_net $head_net $x $y
  set previous $head_net
  set previous_place [list $x $y]
  set previous_flop ""
  foreach inst $order {
    lassign [$inst getLocation] flop_x flop_y
    set link [expr {abs($flop_x - [lindex $previous_place 0]) + abs($flop_y - [lindex $previous_place 1])}]
    incr link_length $link
    if {$previous_flop ne "" && $link > $long_link} {
      set leg [odb::dbNet_create $block scan_link_$links]
      new_buffer scan_link_buffer_$links $previous $leg {*}$previous_place
      set previous $leg
      incr links
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    set previous_place [list $flop_x $flop_y]
    set previous_flop $inst
  }

  # Last QN to the output port, through the port's own buffer
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [port_centre $scan_out] x y
  if {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    new_buffer scan_out_buffer_$index $previous $out_net $x $y
  } elseif {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set tied [[$driver findITerm A] getNet]
    foreach iterm [$tied getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  } else {
    error "$scan_out is not driven by the tie cell of the RTL"
  }

  puts $report "chain $index $scan_in $scan_out $root [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts [format "  chain %d: %d flops on %s" $index [llength $order] $root]
  incr index
}
close $report

# ENABLE TREE CLEAN-UP
# Buffers of the scan_en tree that fed only SI pins are left without loads.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [buffered_nets $scan_enable] {
    if {$net eq $scan_enable} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "Scan enable tree: $removed idle buffers removed"

# MACRO TIE CELLS
# The floorplan makes one tie cell per tied pin before the register files
# are placed, and global placement leaves most of those ties in the logic
# below the files, so each write-mask net climbs a pin channel. Every tie
# that drives a single macro pin moves into the row beside that pin, and the
# legalization below packs the ties of one row next to each other.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(1.08 * $dbu)}]  ;# the macros' halo
set moved_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* [$master getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set load [lindex [$net getITerms] [expr {[[lindex [$net getITerms] 0] getInst] eq $inst}]]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin [$load getBBox]
  set outline [$macro getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $gap}]
  }
  $inst setLocation $x [expr {$pin_y - $row_height / 2}]
  $inst setPlacementStatus PLACED
  incr moved_ties
}
puts "Macro tie cells moved beside their pins: $moved_ties"

# LEGALIZATION AND REPAIR
# The long links to the scan ports get repeaters here. The enable stays free
# for the repair, as at placement.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
repair_design
read_constraints
detailed_placement
check_placement -verbose
global_connect

write_stage 3_scan.odb
write_def $build/3_scan.def
write_verilog $build/3_scan.v

# REPORT
puts "=== $level scan"
set branch_changes 0
foreach chain $chains {
  set previous ""
  foreach inst [lindex $chain 2] {
    set branch [clock_branch [$inst findITerm CLK]]
    if {$previous ne "" && $branch ne $previous} {
      incr branch_changes
    }
    set previous $branch
  }
}
puts [format "%d flops in %d chains, longest %d, chain links %.0f um, %d long links buffered, %d links between clock branches" $flop_count \
  [llength $chains] [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 2]}]] \
  [expr {double($link_length) / $dbu}] $links $branch_changes]
puts "scan run time [expr {[clock seconds] - $start}] s"
