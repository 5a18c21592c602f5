source [file dirname [info script]]/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_corners 5_eco.odb {SS}

set block [ord::get_db_block]

# FINAL DATABASE
write_stage 6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/6_final.v
extract_routed $build/6_final.spef {SS}

# GDS
# KLayout reads the DEF with the cells' LEFs, whose paths the technology file
# gives relative to the DEF's folder, and puts each cell's layout from the
# kit's GDS in as an instance. The register files have no layout in the kit
# and stay empty cells (black boxes for the decks).
set lef_paths [lmap file $lef_files {file normalize $file}]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/6_final.lyt \
  --reference-dir $build \
  --lef-files {*}$lef_paths
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
set gds_files [lmap flavour {R L SL} {string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/6_final_stream.log

# ABSTRACT
# Written as the placed abstract is (see partition_lef.tcl).
source [file dirname [info script]]/partition_lef.tcl
write_partition_lef $build/$level.lef

puts "=== $level final"
puts "finish run time [expr {[clock seconds] - $start}] s"
