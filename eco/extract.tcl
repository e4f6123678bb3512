source flow/config.tcl
source $platform_dir/liberty_suppressions.tcl
set database $build_dir/2_route.odb
if {[info exists ::env(ECO_DATABASE)]} {
  set database $::env(ECO_DATABASE)
}
load_stage $database

# EXTRACTION
# A session of its own, because extraction drops the router's patches from the database that it reads; the repair
# that follows reads the SPEF into an untouched copy.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $database].spef
