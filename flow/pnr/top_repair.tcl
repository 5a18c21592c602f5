source [file dirname [info script]]/top_views.tcl
source [file dirname [info script]]/fences.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_top 4_htree.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Clock wires are estimated on M6 and M7, as the H-tree stage left them.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
report_top_slack "With the H-tree"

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
