source flow/config.tcl
source flow/corners.tcl
source flow/report_stage.tcl
source $platform_dir/liberty_suppressions.tcl
source eco/route_near.tcl
load_corners $build_dir/3_repair.odb
load_timing
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports

# EXTRACTED PARASITICS
# The extraction after the stage's routing; the few nets that repair changed since take estimates from it.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/2_route.spef
}

# SLEW AND SHIFT MODE HOLD
# The enable cells of the new gates read condition nets that can run far from them, so slew and capacitance are
# repaired first, 20% under the limits; the limits are the same in both modes. The stream and lane inputs are timed
# in shift from the mean scan_clk arrival, so a leaf that the new gates make a few ps later loses that much hold on
# them, which the functional repair does not see. OpenSTA clocks no register behind a gate whose SE is held at 1, so
# only ungated registers are judged here; the gated ones were repaired in functional mode. Hold keeps 8 ps in hand.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 8 -allow_setup_violations
set_dont_use [get_lib_cells HB*]
report_worst_slack -min -digits 1

# PLACEMENT
set new_cells {}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTING
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $new_cells] buffers and delay cells added for slew and shift-mode hold, [dict size $touched] nets routed again"
set channel [open $report_dir/eco_shift_added.txt w]
puts -nonewline $channel [join [lmap inst $new_cells {string cat [$inst getName] \n}] ""]
close $channel
global_route -end_incremental
route_again_near $new_cells $report_dir/eco_shift_drc.rpt
check_placement -verbose
global_connect
write_db $build_dir/3_repair.odb
