source flow/config.tcl
source flow/corners.tcl
source flow/report_stage.tcl
source $platform_dir/liberty_suppressions.tcl
load_corners $build_dir/2_route.odb
load_timing
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports

# EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage patch

# START CELLS
# The patch's cones add loads to nets of release 1.0 that were close to their limit. Repair may swap a start cell's
# threshold flavour, which keeps its footprint, and add buffers, clones and delay cells; it sizes no start cell and
# removes none, so that no start cell moves.
set channel [open $report_dir/eco_patch_added.txt]
set added [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SETUP AND HOLD
# Setup aims 10 ps above the limit. Hold keeps 2 ps in hand, below release 1.0's own worst hold slack, so that only
# the patch's paths take delay cells; ECO_HOLD_MARGIN raises it for a stage that must keep a hold goal.
set hold_margin 2
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_last_gasp -sequence "vt_swap,buffer,clone,split"
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use [get_lib_cells HB*]
repair_timing -setup -setup_margin 10 -skip_last_gasp -sequence "vt_swap,buffer,clone,split"
report_stage repair

# PLACEMENT
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $added $name] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTING
# Nets of every new or moved cell lose their wires and are routed again. A flavour swap keeps the cell's pins where
# they were, so its nets keep their wires; routing a port's net again stopped the router (checkConnectivity break).
set touched [dict create]
set new_cells {}
set swapped 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$location eq [$inst getLocation]} {
      if {$master ne [[$inst getMaster] getName]} {
        incr swapped
      }
      continue
    }
  } else {
    lappend new_cells $name
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $new_cells] cells added by repair, $changed new or moved, $swapped flavour swaps, [llength $rerouted] nets routed again"
set channel [open $report_dir/eco_repair_added.txt w]
puts -nonewline $channel [join [lmap name $new_cells {string cat $name \n}] ""]
close $channel
set channel [open $report_dir/eco_repair_rerouted.txt w]
puts -nonewline $channel [join [lmap name $rerouted {string cat $name \n}] ""]
close $channel
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_repair_drc.rpt -verbose 1
check_placement -verbose
global_connect
write_db $build_dir/3_repair.odb
