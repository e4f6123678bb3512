source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report_stage.tcl
source $platform_dir/liberty_suppressions.tcl
load_corners $build_dir/13_hold.odb
load_timing
set block [ord::get_db_block]
set report_dir $build_dir/reports

# FILL
# Every gap in every row gets a filler, so that the wells and rails run through; the taps stay where they are. Each
# threshold flavour's implant needs fillers of its own kind beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# EXTRACTION
# One extraction serves both corners; the SPEF is read into each of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# FINAL REPORTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage final
dump_layout $report_dir/layout_final.txt
report_design_area
