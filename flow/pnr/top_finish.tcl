source [file dirname [info script]]/top_views.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_top 5_eco.odb

set block [ord::get_db_block]

# NET NAMES
# Verilog gives nets and instances one name space, so a net named as a cell
# (htree_ungated, the ungated buffer and its output) would stop every reader of
# the netlist. Such a net takes a suffix.
set cell_names {}
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $cell_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed apart from cells: $renamed"

# FINAL DATABASE
# The database, the DEF and the abstract are written before extraction, which
# drops the router's patches. The abstract blocks every occupied layer over
# the whole die, as a hardened block is handed over.
write_stage 6_final.odb
write_def $build/6_final.def
write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# GDS
# KLayout reads the DEF with the cells' and partitions' LEFs and then the
# layouts: the kit's cells and each partition's own GDS, which fills the
# partition's cell in place of its abstract. The register files have no
# layout in the kit and stay empty cells inside the partitions.
set partition_gds {}
foreach partition $partitions {
  set gds [file dirname $build]/$partition/6_final.gds
  if {![file exists $gds]} {
    error "$gds is missing, so the top's GDS would hold an empty $partition"
  }
  lappend partition_gds [file normalize $gds]
}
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
  -rd in_files=[join [concat $gds_files $partition_gds] " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/6_final_stream.log

puts "=== $level final"
report_hold_share
report_slvt_share
puts "finish run time [expr {[clock seconds] - $start}] s"
