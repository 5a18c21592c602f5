source [file dirname [info script]]/settings.tcl
load_stage 2_2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro instances of one master, in index order of their names.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# The register files carry all pins on their west edge (M4). A pair is the
# left copy mirrored (MY) and the right copy unmirrored, so that both pin
# edges face the channel between them.
proc place_pair {left right x y channel width} {
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# The halo keeps cells 1.08 um (four rows) clear of every macro edge, which
# leaves the router the space in front of the pins.
set halo 1.08

# PIN CHANNELS
# Every pin of a register file but the 64 write-mask ties leaves its pair's
# channel as a net (64 read and 64 write bits, addresses, enables and both
# clocks): 146 nets for a 128x64 file and 144 for a 64x64 one, twice that per
# channel. The channel turns them from their M4 stubs onto M3 (36 nm) and M5
# (48 nm, less the straps' 0.41 um in every 2.976 um), 45.7 tracks per um, or
# 34.3 after the global router's 25% reduction. A channel is sized so that
# its busiest mouth stays at 60% of that. The back of a pair carries no pins,
# so the gap between pairs is one halo and the outer files stand on the
# core's edge, where a row too short for a tap would otherwise be left.
set tracks_per_um 34.3
set mouth_share 0.6
proc channel_width {nets} {
  return [expr {$nets / ($::tracks_per_um * $::mouth_share)}]
}
set pair_gap $halo

switch $level {
  txg_slice {
    # Eight 128x64 files along the outer (north) edge in four pairs. Macro m
    # holds bytes 8m..8m+7, so the bytes run west to east like the broadcast
    # pins below them. Every net of a pair leaves through the channel's south
    # mouth toward the logic, and the channels share what the core's width
    # leaves after the files and the gaps.
    set rams [macros_of fakeregfile_128x64]
    if {[llength $rams] != 8} {
      error "expected 8 fakeregfile_128x64, found [llength $rams]"
    }
    lassign [master_size fakeregfile_128x64] ram_width ram_height
    set free [expr {$core_right - $core_left - 8 * $ram_width - 3 * $pair_gap}]
    set pin_channel [expr {floor($free / 4 / 0.108) * 0.108}]
    if {$pin_channel < [channel_width 292]} {
      error [format "a pin channel of %.2f um is under the %.2f um that its mouth needs" \
        $pin_channel [channel_width 292]]
    }
    set pair_width [expr {2 * $ram_width + $pin_channel}]
    set edge [expr {round(($free - 4 * $pin_channel) / 2 / 0.054) * 0.054}]
    set y [on_track [expr {$core_top - $ram_height}] $ram_height 0]
    foreach {left right} $rams pair {0 1 2 3} {
      set x [expr {$core_left + $edge + $pair * ($pair_width + $pair_gap)}]
      place_pair $left $right $x $y $pin_channel $ram_width
    }
    puts [format "Pin channels %.3f um, pairs %.3f um apart" $pin_channel $pair_gap]
  }

  txg_combine {
    # Four 64x64 files hold the templates, in two mirrored pairs stacked one
    # above the other near the west edge, where the template rows arrive, and
    # centred in the band. Side by side, the second pair would stand where the
    # slices' read data meets from the north and south edges, and the global
    # route overflows there (run 27). Each pin channel
    # opens at its outer end and into a corridor between the pairs, which
    # takes the write data in from the west and the read data out to the
    # east, 256 nets each. The 6.48 um left at the west edge carries the west
    # pins' nets along the files to the corridor and around the pairs. A
    # channel is sized for two thirds of its nets leaving through one mouth,
    # and the corridor for the 256 read nets.
    set rams [macros_of fakeregfile_64x64]
    if {[llength $rams] != 4} {
      error "expected 4 fakeregfile_64x64, found [llength $rams]"
    }
    lassign [master_size fakeregfile_64x64] ram_width ram_height
    set pin_channel [expr {ceil([channel_width [expr {2 * 288 / 3}]] / 1.08) * 1.08}]
    set corridor [expr {ceil([channel_width 256] / 1.08) * 1.08}]
    set x [expr {round(6.48 / 0.054) * 0.054 + $core_left}]
    # The corridor faces the middle of the template write pins, which leaves
    # the job-field pins below the pairs room to pass (run 28).
    set write_y {}
    foreach bterm [$block getBTerms] {
      if {[string match {tw_data*} [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend write_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      }
    }
    if {[llength $write_y] != 256} {
      error "expected 256 tw_data pins, found [llength $write_y]"
    }
    set middle [expr {([tcl::mathfunc::min {*}$write_y] + [tcl::mathfunc::max {*}$write_y]) / 2}]
    set low_y [on_track [expr {$middle - $corridor / 2 - $ram_height}] $ram_height 0]
    set high_y [on_track [expr {$low_y + $ram_height + $corridor + 0.047}] $ram_height 0]
    foreach {left right} $rams y [list $low_y $high_y] {
      place_pair $left $right $x $y $pin_channel $ram_width
    }
    puts [format "Pin channels %.3f um, corridor %.3f um" $pin_channel [expr {$high_y - $low_y - $ram_height}]]
  }

  txg_top {
    # Partitions at the positions of the arrangement, each mirrored copy of
    # the slice turned so that its pin edge faces the band. The arrangement
    # already puts every pin on its track, and a block may reach the die edge
    # beyond the rows, so the blocks are placed directly.
    lassign [level_outline txg_slice 3_place.odb] slice_width slice_height
    lassign [level_outline txg_combine 3_place.odb] combine_width combine_height
    set arrangement [top_arrangement $slice_width $slice_height $combine_width $combine_height]
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_combine} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "top has no partition instance $name"
      }
      lassign [dict get $arrangement $name] x y orientation
      $inst setOrient $orientation
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
    }

    # Plain channels between the slices and from the slices to the band
    lassign [dict get $arrangement u_slice0] west_x north_y
    lassign [dict get $arrangement u_slice1] east_x
    lassign [dict get $arrangement u_combine] combine_x combine_y
    set across [expr {$east_x - $west_x - $slice_width}]
    set down [expr {$north_y - $combine_y - $combine_height}]
    puts [format "Channels: %.3f um between slices, %.3f um to the band" $across $down]
    if {$across > $channel_limit || $down > $channel_limit} {
      error "a channel is wider than the specification's $channel_limit um"
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-32s %-6s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# ROWS AND TAPS
# Rows under the macros and their halo are cut, and the taps and end caps are
# inserted again along the new row ends. Row pieces shorter than 4 um are
# dropped, since no supply strap reaches such a sliver beside a block.
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 4.0

# CHANNEL ROWS
# The placer fills a pin channel's rows with logic, whose own nets then crowd
# the channel's mouth (16.8 um channels of the slice overflowed there by 379
# at global route). A channel keeps a strip of rows beside each
# pin edge for the pins' tie cells, hold buffers and clock buffer, and no
# rows in between or within 2.16 um of its open ends. A strip of 4.32 um
# always holds a whole VDD and VSS strap pair of the M5 grid (3.29 um) and
# is longer than the 4 um row that tap insertion keeps.
set strip 4.32
set mouth 2.16
proc cut_channel_rows {x0 y0 x1 y1} {
  set cut 0
  if {$x1 <= $x0} {
    return $cut
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [lindex [$row getOrigin] 1]
    set row_x [$box xMin]
    set left_sites [expr {($x0 - $row_x) / $step}]
    set right_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set right_sites [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $step
    }
    incr cut
  }
  return $cut
}

if {$level in $partitions} {
  # Pairs are neighbours in order of rows, then of columns.
  set rams [lsort -real -index 1 [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] $inst
  }]]]
  foreach {left right} $rams {
    set left_box [[lindex $left 2] getBBox]
    set right_box [[lindex $right 2] getBBox]
    set x0 [expr {[$left_box xMax] + round(($halo + $strip) * $dbu)}]
    set x1 [expr {[$right_box xMin] - round(($halo + $strip) * $dbu)}]
    set y0 [expr {max([$left_box yMin] - round($mouth * $dbu), [$core yMin])}]
    set y1 [expr {min([$left_box yMax] + round($mouth * $dbu), [$core yMax])}]
    set cut [cut_channel_rows $x0 $y0 $x1 $y1]
    puts [format "Channel (%.3f %.3f) (%.3f %.3f): %d rows cut" [expr {double($x0) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $cut]
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 4.0

# TOP FENCES
# The top's own logic is held in the band's west and east parts. Cells on the
# MAC side of the data flow go east: every register behind the east root
# gate (the east branch register toward u_slice1 and u_slice3 and the output
# buffer), the registers that drive the tx_ pins, the logic that feeds their
# data and local gates, and the logic between them and the pins of u_slice1,
# u_slice3 and the combine's ob_credit, unless it also feeds the west side.
# Everything else goes west. The root clock gates join neither, since the
# clock tree places them at its taps. A local gate joins the side of the
# registers that it clocks.
if {$level eq "txg_top"} {
  set branch [get_fanin -flat -only_cells -startpoints_only -to [get_pins u_slice1/bc_valid]]
  set clock_nets [get_nets -of_objects [get_pins -of_objects [lindex $branch 0] -filter "lib_pin_name == CLK"]]
  set east_registers [get_fanin -flat -only_cells -to [get_ports tx_*]]
  while {[llength $clock_nets]} {
    set clock_nets [lassign $clock_nets net]
    foreach sink [get_pins -of_objects $net -filter "direction == input && lib_pin_name == CLK"] {
      set cell [get_cells -of_objects $sink]
      lappend east_registers $cell
      if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
      }
    }
  }
  set east_inputs [get_pins {u_slice1/bc_* u_slice3/bc_* u_combine/ob_credit}]
  foreach pin [get_pins -of_objects $east_registers -filter "direction == input"] {
    if {![string match */CLK [get_full_name $pin]]} {
      lappend east_inputs $pin
    }
  }
  set east {}
  foreach cell $east_registers {
    dict set east [sta::sta_to_db_inst $cell] 1
  }
  # Logic that also feeds the west side stays west, with the broadcast root:
  # placed east, the inverters between the root registers' QN and both branch
  # registers make the west branch's data cross the band twice (run 31).
  set candidates {}
  foreach cell [get_fanin -flat -only_cells -to $east_inputs] {
    if {![regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $east $inst]} {
        dict set candidates $inst 1
      }
    }
  }
  set east_pins {}
  foreach pin $east_inputs {
    dict set east_pins [get_full_name $pin] 1
  }
  # A candidate stays a candidate while every load of its outputs is an east
  # register, an east input, a tx_ port or another candidate.
  proc feeds_west_only_east {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match tx_* [$bterm getName]]} {
          return 0
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        if {[[$other getMaster] isBlock]} {
          if {![dict exists $::east_pins "[$other getName]/[[$load getMTerm] getName]"]} {
            return 0
          }
        } elseif {![dict exists $::east $other] && ![dict exists $::candidates $other]} {
          return 0
        }
      }
    }
    return 1
  }
  set shared 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $candidates] {
      if {![feeds_west_only_east $inst]} {
        dict unset candidates $inst
        incr shared
        set changed 1
      }
    }
  }
  foreach inst [dict keys $candidates] {
    dict set east $inst 1
  }

  # A cell that also feeds the west side still goes east when every input
  # comes from an east cell or from a partition pin nearer the east part: the
  # buffer on the combine's ob_valid, which leaves at the combine's east edge,
  # also feeds the idle status, and placed west it makes the stream's valid
  # cross the band and back to tx_tvalid (run 34).
  lassign [dict get $arrangement u_combine] combine_x
  set middle [expr {round(($combine_x + $combine_width / 2.0) * $dbu)}]
  proc driven_from_east {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set other [$source getInst]
        if {[[$other getMaster] isBlock]} {
          lassign [$source getAvgXY] found x
          if {!$found || $x < $::middle} {
            return 0
          }
        } elseif {![dict exists $::east $other]} {
          return 0
        }
      }
    }
    return 1
  }
  set turned 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell [get_fanin -flat -only_cells -to $east_inputs] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $east $inst] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[driven_from_east $inst]} {
        dict set east $inst 1
        incr turned
        set changed 1
      }
    }
  }
  puts "Cells that also feed the west side, kept west: [expr {$shared - $turned}], driven from the east and placed east: $turned"

  lassign [dict get $arrangement u_combine] combine_x band_low
  set band_high [expr {$band_low + $combine_height}]
  set west_box [list $core_left $band_low [expr {$combine_x - $halo}] $band_high]
  set east_box [list [expr {$combine_x + $combine_width + $halo}] $band_low $core_right $band_high]

  foreach side {west east} box [list $west_box $east_box] {
    set region [odb::dbRegion_create $block top_$side]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType EXCLUSIVE
    dict set groups $side [odb::dbGroup_create $region top_$side]
  }
  set areas {west 0.0 east 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} ||
        [string match ICG* [$master getName]]} {
      continue
    }
    set side [expr {[dict exists $east $inst] ? "east" : "west"}]
    [dict get $groups $side] addInst $inst
    dict set areas $side [expr {[dict get $areas $side] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set root_clock [[$block findBTerm clk] getNet]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [[$inst findITerm CLK] getNet] eq $root_clock} {
      continue
    }
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      set group [[$sink getInst] getGroup]
      if {$group ne "NULL"} {
        $group addInst $inst
        set side [string range [$group getName] 4 end]
        dict set areas $side [expr {[dict get $areas $side] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  foreach side {west east} box [list $west_box $east_box] {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "Fence %s: (%.2f %.2f) (%.2f %.2f), %d cells, %.1f um2 of %.1f um2 (%.1f%%)" \
      $side {*}$box [llength [[dict get $groups $side] getInsts]] [dict get $areas $side] $area \
      [expr {100 * [dict get $areas $side] / $area}]]
  }
}

write_stage 2_3_macros.odb
