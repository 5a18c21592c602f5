source [file dirname [info script]]/settings.tcl
set start [clock seconds]
load_stage 2_4_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]

# DERATES
# The timing derates come from the SDC. Without them the slack below would
# be optimistic, so the stage adds the specification's 5% (10% on the
# typical-only register files) when the SDC has none.
set constraints [open $::env(SDC)]
set derated [regexp {set_timing_derate} [read $constraints]]
close $constraints
if {!$derated} {
  puts "SDC sets no derates, the flow applies 5% (10% on the register files)"
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells fakeregfile_*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells fakeregfile_*]
}

# GLOBAL PLACEMENT
# The top's port buffers on the band's west and east edges join the band part
# they enter, since a buffer outside both groups would be placed in a channel.
# The other ports (north and south edges) keep theirs in the rows along the
# die edge. The top is placed without the placer's timing mode: the buffers
# of its trial repairs join no group and fill the channels when kept, and
# without them the placer runs for over 40 minutes. The repairs below work on
# the final positions instead.
buffer_ports
set timing_options {-timing_driven}
if {$level eq "txg_top"} {
  source [file dirname [info script]]/fences.tcl
  foreach side {west east} {
    set group [$block findGroup top_$side]
    set area [lindex [[$block findRegion top_$side] getBoundaries] 0]
    set joined 0
    foreach bterm [$block getBTerms] {
      set pin [$bterm getBBox]
      if {[$bterm getNet] eq "NULL" || [$pin yMin] < [$area yMin] || [$pin yMax] > [$area yMax] ||
          [$pin xMax] < [$area xMin] - $dbu || [$pin xMin] > [$area xMax] + $dbu} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getGroup] eq "NULL"} {
          $group addInst [$iterm getInst]
          incr joined
        }
      }
    }
    puts "Fence $side: $joined port buffers added"
  }
  set timing_options {}
}
global_placement {*}$timing_options -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN ENABLE FAN-OUT
# At the top scan_en reaches over 30,000 SE and SI pins. The repair below
# estimates a net again each time one of its cells is resized, and doing so
# for this net after every flop resize kept it running for hours. Each 10 um
# square of placed loads therefore gets a buffer of its own first, and the
# repair builds the tree above them.
if {$level eq "txg_top"} {
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set bin [expr {round(10.0 * $dbu)}]
  set bins {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
    }
  }
  set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set enable_buffers 0
  dict for {key loads} $bins {
    set net [odb::dbNet_create $block scan_enable_$enable_buffers]
    set buffer [odb::dbInst_create $block $enable_master scan_enable_buffer_$enable_buffers]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr enable_buffers
  }
  puts "Scan enable: $enable_buffers buffers placed among their loads"
}

# ELECTRICAL REPAIR
# The functional SDC holds scan_en at 0, and the repair leaves constant nets
# alone. Its case analysis is lifted for the repair, so that the enable gets
# its buffer tree to every SE and SI pin, and the SDC is read again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints

# REPEATER LEGALISATION
# At the top, repeaters on nets that cross a partition land over it, where no
# row lies. They are legalised into the nearest channel or band rows before
# the timing repair, so that it works on their real positions. The centre of
# the combine lies 65 um from the channels.
if {$level eq "txg_top"} {
  join_fences
  detailed_placement -max_displacement {80 80}
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_constraints
}

# TIMING REPAIR
# The 20 ps margin covers what legalisation and the clock tree's skew take
# from the estimate. The Vt swap comes last, so that sizing and buffering go
# first and SLVT stays for the paths that need it (32% at most).
# The top caps its passes, since the time goes into the worst endpoints.
estimate_parasitics -placement
set pass_limit [expr {$level eq "txg_top" ? {-max_passes 600} : {}}]
repair_timing -setup -setup_margin 20 -repair_tns 100 {*}$pass_limit \
  -sequence "unbuffer,sizedown,sizeup,swap,buffer,clone,split,vt_swap"

if {$level eq "txg_top"} {
  join_fences
}

# DETAILED PLACEMENT
if {$level eq "txg_top"} {
  detailed_placement -max_displacement {80 80}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

source [file dirname [info script]]/checks.tcl

write_stage 3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# REPORT
estimate_parasitics -placement
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts "=== $level placement"
puts [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "SLVT %.1f%% of cells" [expr {100.0 * $slvt_cells / max($cells, 1)}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1 -fields {slew capacitance fanout}
puts "placement run time [expr {[clock seconds] - $start}] s"
