source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/6_spare.odb
read_constraints

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
global_connect
write_stage 7_global
