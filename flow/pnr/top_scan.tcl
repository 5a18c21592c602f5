source [file dirname [info script]]/settings.tcl
set start [clock seconds]
load_stage 3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 400

# Nets reached from a net forward through buffers.
proc buffered_nets {net} {
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock port of a clock pin, traced back through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

proc port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
# Shift mode needs every gate open, so each test enable must hang on the
# scan_en tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [buffered_nets $scan_enable]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ni $enable_nets} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}
puts "Clock gates: $gates, each enabled by scan_en"

# TOP CHAIN PORTS
# The partitions' chains pass straight through the top. The top's own chains
# are the scan_out bits that the RTL ties low, in bit order, with the clk
# chains first and the pclk chain last, as in the package.
set top_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
    lappend top_bits $bit
  }
}
set top_bits [lsort -integer $top_bits]

# FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![string match SDFH* $master]} {
    if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
      error "[$inst getName] ($master) is a flop without scan"
    }
    continue
  }
  if {[[$inst findITerm SI] getNet] ni $enable_nets} {
    error "[$inst getName] already has its SI off scan_en"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "[$inst getName] has a clock that no port drives"
  }
  dict lappend domains $root $inst
}
set pclk_flops [llength [dict get $domains pclk]]
set clk_flops [llength [dict get $domains clk]]
if {[dict size $domains] != 2} {
  error "expected the clk and pclk domains, found [dict keys $domains]"
}
set pclk_chains [expr {($pclk_flops + $chain_limit - 1) / $chain_limit}]
set clk_chains [expr {[llength $top_bits] - $pclk_chains}]
if {$clk_flops > $clk_chains * $chain_limit} {
  error "$clk_flops clk flops need more than the $clk_chains chains of the ports"
}
set shares [dict create clk $clk_chains pclk $pclk_chains]
set bits [dict create clk [lrange $top_bits 0 [expr {$clk_chains - 1}]] pclk [lrange $top_bits $clk_chains end]]
puts "Top flops: $clk_flops on clk in $clk_chains chains, $pclk_flops on pclk in $pclk_chains"

# ORDER BY LOCATION
# scan_in stands on the south edge and scan_out on the north edge, so each
# chain is a vertical strip of the band: the flops are cut into strips of
# equal count from west to east, and each strip runs from its southmost flop
# to its northmost. Strips meet the ports in bit order, which is their order
# along both edges. A chain never ends on a synchroniser's first stage.
set chains {}
foreach root {clk pclk} {
  set located {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set share [dict get $shares $root]
  set size [llength $located]
  for {set strip 0} {$strip < $share} {incr strip} {
    set group [lrange $located [expr {($strip * $size) / $share}] [expr {(($strip + 1) * $size) / $share - 1}]]
    set order [lmap entry [lsort -integer -index 2 $group] {lindex $entry 0}]
    set tail [llength $order]
    while {[string match *.metastable* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
      if {[incr tail -1] == 0} {
        error "chain $strip of $root holds synchroniser stages only"
      }
    }
    lappend chains [list [lindex [dict get $bits $root] $strip] $root $order]
  }
}

# STITCHING
# SI leaves the scan_en tree for the previous flop's QN. ASAP7's scan flops
# have QN only, so every stage inverts the shifted bit. A link longer than
# 20 um leaves its flop through a buffer of its own, so that the flop's
# functional net does not carry the shift wire. The scan_in port gets a
# buffer, and the scan_out port buffer takes the last QN in place of the tie.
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
set long_link [expr {20 * $dbu}]
set links 0
set link_length 0
foreach chain $chains {
  lassign $chain bit root order
  set scan_in scan_in\[$bit\]
  set scan_out scan_out\[$bit\]

  set in_bterm [$block findBTerm $scan_in]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    $in_bterm connect $in_net
  }
  if {[llength [$in_net getITerms]]} {
    error "$scan_in already drives cells"
  }
  set previous [odb::dbNet_create $block scan_head_$bit]
  set previous_place [port_centre $scan_in]
  new_buffer scan_in_buffer_$bit $in_net $previous {*}$previous_place
  set first 1
  foreach inst $order {
    lassign [$inst getLocation] x y
    set link [expr {abs($x - [lindex $previous_place 0]) + abs($y - [lindex $previous_place 1])}]
    incr link_length $link
    if {!$first && $link > $long_link} {
      set leg [odb::dbNet_create $block scan_link_$links]
      new_buffer scan_link_buffer_$links $previous $leg {*}$previous_place
      set previous $leg
      incr links
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    set previous_place [list $x $y]
    set first 0
  }

  set port_buffer [driver_of [[$block findBTerm $scan_out] getNet]]
  set tied [[$port_buffer findITerm A] getNet]
  foreach iterm [$tied getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }

  puts $report "chain $bit $scan_in $scan_out $root [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts [format "  chain %d: %d flops on %s" $bit [llength $order] $root]
}
close $report

# PARTITION CHAIN PORTS
# The partitions' chains pass straight through the top, and each scan_in port
# that meets a partition pin gets a buffer of its own beside the port, as the
# top's own chains have.
set passed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set partition_only [llength $loads]
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set partition_only 0
    }
  }
  if {!$partition_only} {
    continue
  }
  set feed [odb::dbNet_create $block scan_feed_$bit]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  new_buffer scan_in_buffer_$bit $net $feed {*}[port_centre [$bterm getName]]
  incr passed
}
puts "Partition chain inputs buffered at their ports: $passed"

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
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "Scan enable tree: $removed idle buffers removed"

# LEGALISATION AND REPAIR
# The links to the scan ports cross the slices and get repeaters here. New
# cells inside a band part join its group, the rest go to the channels and
# the rows along the die edges.
source [file dirname [info script]]/fences.tcl
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
repair_design
read_constraints
join_fences
detailed_placement -max_displacement {80 80}
check_placement -verbose
global_connect

write_stage 3_scan.odb
write_def $build/3_scan.def
write_verilog $build/3_scan.v

# REPORT
estimate_parasitics -placement
puts "=== $level scan"
puts [format "%d flops in %d chains, longest %d, chain links %.0f um, %d long links buffered" \
  [expr {$clk_flops + $pclk_flops}] [llength $chains] \
  [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 2]}]] \
  [expr {double($link_length) / $dbu}] $links]
report_worst_slack -max -digits 1
report_tns -digits 1
puts "scan run time [expr {[clock seconds] - $start}] s"
