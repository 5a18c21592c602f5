source [file dirname [info script]]/top_views.tcl

# The SDC's driving cells are kept out of the view. The model would count the
# clock port's driver into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# ONE CORNER
# Each view is written in a session of its own, with each partition's final
# view of the same corner: with several corners loaded, every view would get
# the slow clock-to-output.
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
foreach partition $partitions {
  set view [partition_view $partition $role]
  if {$view ne "[file dirname $build]/$partition/${partition}_$role.lib"} {
    error "the top's $role view needs the final $role view of $partition"
  }
  read_liberty -corner $corner $view
}

# The extracted wires are read ahead of the SDC, as sign-off reads them.
read_db $build/6_final.odb
read_spef -corner $corner $build/6_final.spef
read_constraints
set_propagated_clock [all_clocks]

# The functional SDC holds the scan inputs at 0. The view keeps their checks,
# so that a level above can time shift mode through the top.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

write_timing_model -library_name ${level}_$role -cell_name $level $build/${level}_$role.lib
