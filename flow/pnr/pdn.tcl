source [file dirname [info script]]/settings.tcl
load_stage 2_3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level in $partitions} {
  # PARTITION GRID
  # Rails on M1 and M2, straps on M5 that are also the partition's supply
  # pins. The top reaches them from M6, so nothing of the grid lies above M5.
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Register files: their M4 rails join the straps that cross them.
  define_pdn_grid -name rams -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid rams -layers {M4 M5}
} else {
  # TOP GRID
  # Band and channel rows get rails and M5 straps. M6 and M7 carry the
  # connection down from the M8 and M9 mesh, which is fed at bump points.
  # Cut pitches keep pdngen's via arrays inside the deck's V6 and V8 spacing.
  # M8 and M9 carry no signals, so their straps stand 1 um apart, the deck's
  # spacing for wide wires, at 1.6 um of the deck's 2 um maximum width. The
  # mesh then covers 61% of each layer, and its resistance per square is a
  # fifth of that of a 1.6 um pair on a 25 um pitch, which dropped 8 to 14%
  # at the slices' pins.
  source [file dirname [info script]]/top_grid.tcl
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach layer {M5 M6 M7 M8 M9} {
    lassign [dict get $top_straps $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Partitions: M6 and M7 straps over each block drop from the mesh onto its
  # M5 supply pins. signoff feeds a partition's current in at the middle of
  # each of its pins, so each block's M6 straps are set to put a pair on its
  # middle line, where the pins' vias then carry most of the current. That
  # current rises on M7 from the nearest M8 strap, so the M7 straps over the
  # blocks stand at half the core grid's pitch.
  foreach cell {txg_slice txg_combine} {
    set height [expr {double([[[ord::get_db] findMaster $cell] getHeight]) / $dbu}]
    lassign [dict get $top_straps M6] width spacing pitch
    set middle_offset [expr {fmod($height / 2 - ($width + $spacing) / 2, $pitch)}]
    define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid $cell -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $middle_offset
    lassign [dict get $top_straps M7] width spacing pitch offset
    add_pdn_stripe -grid $cell -layer M7 -width $width -spacing $spacing -pitch [expr {$pitch / 2}] -offset $offset
    add_pdn_connect -grid $cell -layers {M5 M6}
    add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $cell -layers {M7 M8}
  }
}

pdngen

# BUMPS
# Each rail has a bump every 50 um along rows 50 um apart, the two rails
# alternating 25 um apart in a row and swapping places from row to row, so
# that both rails get the same number of bumps. The array is centred on the
# die. A bump's pad is 16 um square, and its feed points for signoff are the
# pieces of its rail's M9 straps under the pad, made pins of the rail.
if {$level eq "txg_top"} {
  set side [expr {double([[$block getDieArea] dx]) / $dbu}]
  set pad 16.0
  set sites [expr {int(($side - $pad) / 25.0) + 1}]
  set first [expr {($side - 25.0 * ($sites - 1)) / 2}]
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach net_name {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    set bterm [$block findBTerm $net_name]
    set count 0
    for {set row 0} {$first + 50.0 * $row < $side - $pad / 2} {incr row} {
      set y [expr {$first + 50.0 * $row}]
      for {set column [expr {($row + $parity) % 2}]} {$column < $sites} {incr column 2} {
        set x [expr {$first + 25.0 * $column}]
        set pad_x0 [expr {round(($x - $pad / 2) * $dbu)}]
        set pad_x1 [expr {round(($x + $pad / 2) * $dbu)}]
        set pad_y0 [expr {round(($y - $pad / 2) * $dbu)}]
        set pad_y1 [expr {round(($y + $pad / 2) * $dbu)}]
        set pin [odb::dbBPin_create $bterm]
        foreach strap $straps {
          lassign $strap x0 x1 y0 y1
          set x0 [expr {max($x0, $pad_x0)}]
          set x1 [expr {min($x1, $pad_x1)}]
          set y0 [expr {max($y0, $pad_y0)}]
          set y1 [expr {min($y1, $pad_y1)}]
          if {$x0 < $x1 && $y0 < $y1} {
            odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
          }
        }
        $pin setPlacementStatus FIRM
        incr count
      }
    }
    puts "Bumps: $count on $net_name"
  }

  # EDGE PINS AGAINST THE STRAPS
  # The pin plan keeps the signal pins on M6 off the straps' tracks. A pin
  # closer to a supply shape on M6 than the layer's spacing to a wide wire
  # stops the stage, since the router cannot move it.
  set m6 [[ord::get_db_tech] findLayer M6]
  set supply_boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set clearance [expr {round(0.072 * $dbu)}]
  set checked 0
  set close {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m6} {
          continue
        }
        incr checked
        foreach supply $supply_boxes {
          lassign $supply x0 y0 x1 y1
          if {[$box xMax] + $clearance > $x0 && [$box xMin] - $clearance < $x1 &&
              [$box yMax] + $clearance > $y0 && [$box yMin] - $clearance < $y1} {
            lappend close [$bterm getName]
          }
        }
      }
    }
  }
  if {[llength $close]} {
    error "[llength $close] M6 pins lie within 0.072 um of a supply shape: [lrange $close 0 9]"
  }
  puts "M6 signal pins clear of the supply: $checked"
}

write_stage 2_4_pdn.odb
