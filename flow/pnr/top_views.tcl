source [file dirname [info script]]/corners.tcl

# PARTITION VIEWS
# The top is timed with each partition's final view of the corner. A final
# view counts only when it is newer than the partition's placement, since
# the partitions' pins and trees change with each rebuild. Until then the
# placement view stands in at both corners. Its clock pin carries every
# register of the partition, so the paths that start or end at such a
# partition mean nothing, and they are left out of timing and repair.
proc partition_view {partition role} {
  set folder [file dirname $::build]/$partition
  set view $folder/${partition}_$role.lib
  if {[file exists $view] && [file mtime $view] >= [file mtime $folder/3_place.odb]} {
    return $view
  }
  return $folder/$partition.lib
}

set view_notes {}
set placement_views {}
foreach partition $partitions {
  foreach corner {SS FF} role {slow fast} {
    if {[partition_view $partition $role] eq "[file dirname $build]/$partition/$partition.lib"} {
      lappend view_notes "$partition at $corner: placement view"
      if {$partition ni $placement_views} {
        lappend placement_views $partition
      }
    }
  }
}

proc load_top {checkpoint} {
  source $::platform/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} role {slow fast} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
    foreach partition $::partitions {
      read_liberty -corner $corner [partition_view $partition $role]
    }
  }
  read_db $::build/$checkpoint
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_flow_dont_use
  foreach note $::view_notes {
    puts "Partition view: $note"
  }
  leave_out_placement_views
}

# Paths at a partition that has only its placement view are false for this
# session alone. Reading the SDC again brings them back.
proc leave_out_placement_views {} {
  foreach partition $::placement_views {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        set_false_path -from [get_cells [$inst getName]]
        set_false_path -to [get_cells [$inst getName]]
      }
    }
  }
}

# SLACK BY MODE
# Functional mode holds scan_en and scan_in at 0. With them free, the shift
# paths are timed as well (hold only means something there, since shift runs
# at 10 ns). Times in ps.
proc scene_figures {scene} {
  set scene [sta::find_scene $scene]
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

proc report_top_slack {title} {
  hold_scan_enable
  foreach corner {SS FF} {
    puts [format "%s, func %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
      $title $corner {*}[scene_figures $corner]]
  }
  free_scan_enable
  foreach corner {SS FF} {
    puts [format "%s, scan_en free %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
      $title $corner {*}[scene_figures $corner]]
  }
  hold_scan_enable
  foreach note $::view_notes {
    puts "$title: $note, its paths left out"
  }
}

# Share of SLVT cells among the standard cells, taps and fill aside.
proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
        [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT: %.1f%% of %d cells" [expr {100.0 * $slvt / max($cells, 1)}] $cells]
}
