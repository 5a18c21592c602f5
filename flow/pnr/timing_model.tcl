source [file dirname [info script]]/corners.tcl

# The SDC's driving cells are kept out of the view. The model would count the
# clock port's driver into every arc, which the top's own tree replaces.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# ONE CORNER
# Each view is written in a session of its own: with several corners loaded,
# every view would get the slow clock-to-output.
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1

# The extracted wires are read ahead of the SDC, as sign-off reads them, since
# the port delays count from the register nearest the mean clock arrival,
# chosen when the SDC is read (5.6 ps on a slice output at FF).
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $build/6_final.odb
read_spef -corner $corner $build/6_final.spef
read_constraints

# The functional SDC holds the scan inputs at 0. The view keeps their checks,
# so that the top can time its shift mode through the partition.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

write_timing_model -library_name ${level}_$role -cell_name $level $build/${level}_$role.lib
