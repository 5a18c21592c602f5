source [file dirname [info script]]/settings.tcl

# The SDC's driving cells are kept out of the views. The model would count
# them into every arc, and into the clock's insertion delay before the tree.
rename set_driving_cell {}
proc set_driving_cell {args} {}
load_stage 3_place.odb

# PARTITION VIEWS FOR THE TOP
# The abstract is written as the final one is (see partition_lef.tcl). The
# timing model is written from the placed netlist at SS with estimated wires.
source [file dirname [info script]]/partition_lef.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_ss $build/$level.lib
write_partition_lef $build/$level.lef
