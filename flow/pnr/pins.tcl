source [file dirname [info script]]/settings.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Port names matching each pattern in turn, bits in ascending order.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matches {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend matches $name
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

proc tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc place_edge_pin {name layer edge position} {
  set along [expr {double($position) / $::dbu}]
  set wire [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::dbu}]
  set depth 0.096
  switch $edge {
    bottom {set location [list $along [expr {$depth / 2}]]; set size [list $wire $depth]}
    top {set location [list $along [expr {$::height - $depth / 2}]]; set size [list $wire $depth]}
    left {set location [list [expr {$depth / 2}] $along]; set size [list $depth $wire]}
    right {set location [list [expr {$::width - $depth / 2}] $along]; set size [list $depth $wire]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Spread the ports evenly over the tracks between low and high (um) on one
# edge, leaving out the tracks inside any of the spans (um) given.
proc place_group {names layer edge low high {spans {}}} {
  set free {}
  foreach track [tracks $layer] {
    if {$track < round($low * $::dbu) || $track > round($high * $::dbu)} {
      continue
    }
    foreach span $spans {
      if {$track >= [lindex $span 0] * $::dbu && $track <= [lindex $span 1] * $::dbu} {
        set track {}
        break
      }
    }
    if {$track ne {}} {
      lappend free $track
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double([llength $free]) / $count}]
  if {$step < 1} {
    error "$count pins do not fit on $layer between $low and $high um ([llength $free] tracks)"
  }
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    place_edge_pin [lindex $names $index] $layer $edge $track
  }
  puts [format "  %4d pins on %s %s %.2f..%.2f um, one per %.2f tracks" $count $layer $edge $low $high $step]
}

# Place one port on the free track nearest to a position (um) on an edge.
proc place_near {name layer edge position used_name} {
  upvar $used_name used
  set positions [tracks $layer]
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set nearest [expr {round(($position * $::dbu - [lindex $positions 0]) / $pitch)}]
  # A pin within 1 um of a corner has no room for its wire inside the die
  # (DRT-0255 on the combine's corner pins), so the search stops short of it.
  set length [expr {$edge in {top bottom} ? $::width : $::height}]
  set low [expr {round(1.0 * $::dbu)}]
  set high [expr {round(($length - 1.0) * $::dbu)}]
  for {set step 0} {$step < [llength $positions]} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$index >= 0 && $index < [llength $positions] && ![dict exists $used $index] &&
          [lindex $positions $index] >= $low && [lindex $positions $index] <= $high} {
        dict set used $index 1
        place_edge_pin $name $layer $edge [lindex $positions $index]
        return
      }
    }
  }
  error "no free $layer track for $name"
}

switch $level {
  txg_slice {
    # Every signal faces the band on the south edge (the slice's own frame is
    # the NW copy). The broadcast enters on the outer half, the read data and
    # pieces leave on the inner half toward the combine, the clock is central.
    set middle [expr {$width / 2}]
    place_group [ports scan_in* scan_out* scan_en] M5 bottom 1.0 4.0
    place_group [ports bc_valid bc_row* bc_cut* bc_end* bc_head_swap bc_tail_swap \
      bc_head_entry* bc_tail_entry* bc_data* rst_n] M5 bottom 4.5 [expr {$middle - 0.5}]
    place_group [ports clk] M5 bottom [expr {$middle - 0.2}] [expr {$middle + 0.2}]
    place_group [ports rq_* pc_* rr_valid rr_data*] M5 bottom [expr {$middle + 0.5}] [expr {$width - 1.0}]
  }

  txg_combine {
    # Slice ports sit straight across the channel from each slice's own pins,
    # taken from the slice's checkpoint and mapped through the top arrangement.
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db [file dirname $build]/txg_slice/2_2_pins.odb
    set slice_block [[$slice_db getChip] getBlock]
    set slice_width [expr {double([[$slice_block getDieArea] dx]) / $dbu}]
    set slice_height [expr {double([[$slice_block getDieArea] dy]) / $dbu}]
    set arrangement [top_arrangement $slice_width $slice_height $width $height]
    lassign [dict get $arrangement u_combine] combine_x combine_y

    foreach copy {0 1 2 3} edge {top top bottom bottom} {
      lassign [dict get $arrangement u_slice$copy] slice_x slice_y orientation
      set used {}
      set placed 0
      foreach bterm [$slice_block getBTerms] {
        set name [$bterm getName]
        if {![regsub {^(pc|rq|rr)_} $name "\\1${copy}_" partner]} {
          continue
        }
        if {[$block findBTerm $partner] eq "NULL"} {
          error "combine has no port $partner for slice port $name"
        }
        set box [$bterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {$orientation in {MY R180}} {
          set x [expr {$slice_width - $x}]
        }
        place_near $partner M5 $edge [expr {$slice_x + $x - $combine_x}] used
        incr placed
      }
      puts "  $placed pins on M5 $edge across from u_slice$copy"
    }
    odb::dbDatabase_destroy $slice_db

    set centre [expr {[dict get $arrangement side] / 2 - $combine_x}]
    place_group [ports clk] M5 top [expr {$centre - 0.2}] [expr {$centre + 0.2}]
    place_group [ports ob_valid ob_data* ob_keep* ob_last ob_credit] M4 right 1.0 [expr {$height - 1.0}]
    place_group [ports jf_* tw_* seg_retire lf_* tf_* busy rst_n scan_*] M4 left 1.0 [expr {$height - 1.0}]
  }

  txg_top {
    lassign [level_outline txg_slice 3_place.odb] slice_width slice_height
    lassign [level_outline txg_combine 3_place.odb] combine_width combine_height
    set arrangement [top_arrangement $slice_width $slice_height $combine_width $combine_height]
    lassign [dict get $arrangement u_combine] combine_x band_low
    set band_high [expr {$band_low + $combine_height}]
    set middle [expr {$width / 2}]

    # Fabric on the west and MAC on the east, both within the band. North
    # pins stand above the NW slice's west end and cross it on M7. The clock
    # enters on the centre line.
    # The core grid's M6 straps run through the band parts to both die edges,
    # so the edge pins keep off their tracks.
    source [file dirname [info script]]/top_grid.tcl
    set core_low [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set straps [strap_spans M6 $core_low $band_low $band_high]
    place_group [ports rd_valid rd_seq* rd_data*] M6 left [expr {$band_low + 0.5}] [expr {$band_high - 0.5}] $straps
    place_group [ports tx_*] M6 right [expr {$band_low + 0.5}] [expr {$band_high - 0.5}] $straps
    set north_end [expr {$slice_width / 2}]
    place_group [ports desc_* cr_valid pclk presetn apb_*] M7 top 1.0 $north_end
    place_group [ports clk] M7 top [expr {$middle - 0.2}] [expr {$middle + 0.2}]
    place_group [ports rst_n] M7 top [expr {$middle - 0.5}] [expr {$middle - 0.3}]

    # SCAN PORTS
    # scan_out stands on the north edge and scan_in and scan_en on the south
    # edge, all on M7 across the slices. Each side of the centre line takes
    # the chains whose ends lie on it: the top's own, u_slice0, u_slice2 and
    # the combine (whose scan pins face the west part) to the west, u_slice1
    # and u_slice3 to the east. The west group keeps 2 um from the register
    # bus pins and both keep 2 um from the clock.
    set east_bits {}
    foreach copy {1 3} {
      foreach pin [get_pins u_slice$copy/scan_out*] {
        set net [get_nets -of_objects $pin]
        foreach port [get_ports -quiet -of_objects $net] {
          lappend east_bits [regsub {^scan_out} [get_full_name $port] {}]
        }
      }
    }
    foreach direction {out in} edge {top bottom} {
      set west_names {}
      set east_names {}
      foreach name [ports scan_$direction*] {
        if {[regsub "^scan_$direction" $name {}] in $east_bits} {
          lappend east_names $name
        } else {
          lappend west_names $name
        }
      }
      if {$direction eq "in"} {
        set west_names [linsert $west_names [expr {[llength $west_names] / 2}] scan_en]
      }
      set west_low [expr {$direction eq "out" ? $north_end + 2.0 : 1.0}]
      place_group $west_names M7 $edge $west_low [expr {$middle - 2.0}]
      place_group $east_names M7 $edge [expr {$middle + 2.0}] [expr {$width - 1.0}]
    }
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place in the pin plan: $unplaced"
}

write_stage 2_2_pins.odb
