source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report_stage.tcl
source $platform_dir/liberty_suppressions.tcl
load_corners $build_dir/12_route.odb
load_timing
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/clock_tree.tcl
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# SLEW
# Slew and capacitance are repaired on placement estimates, with test_mode free as in the earlier stages. The
# estimates read the long enable nets of the copied clock gates at 220 to 320 ps where extraction gives 350 to 370
# (limit 320), so the repair aims 35% under the limits.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# A net that the repair split or whose cell it resized keeps detailed wires that can run onto pins that are no longer
# its own or have moved, and extraction then stops (ODB-0390 on net _005362_ in the first release 2.0 run). Those
# wires go here, so the repair and balance below time these nets without their wires; every net is routed again at
# the end.
set split_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set split_nets [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: wires of [dict size $split_nets] nets changed by the slew repair removed before extraction"

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/12_route.spef
}
report_stage route

# CLOCK BALANCE
# The clk_core tree's region buffers and leaf drivers are sized again on the extracted wires, as the tree stage did
# on estimates.
find_tree_drivers core
unset_timing_derate
balance_tree $tree_settings 3 6.0 0
read_sdc $::env(FLOW_SDC)

# HOLD CELL TRIM
# The tree stage repairs hold on estimated clocks, whose skew reads about twice the extracted one, and its delay cells
# take three times their fast-corner delay at the slow corner. On the stream inputs that left HB4 cells worth 68 ps at
# FF against 71 ps of hold slack, and setup 26 ps short at SS. Each delay cell on a path with less than 20 ps of
# setup slack takes the master, itself or faster, that keeps at least 10 ps of hold slack at its output and leaves
# the larger of its setup and hold slacks' minimum.
set trim_masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_cells {}
foreach path [find_timing_paths -path_delay max -slack_max 20 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} {
      dict set hold_cells [get_full_name $cell] 1
    }
  }
}
set trimmed 0
foreach name [dict keys $hold_cells] {
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  set output [get_pins $name/Y]
  set best $original
  set best_score [expr {min([get_property $output slack_max], [get_property $output slack_min])}]
  set faster [lsearch $trim_masters $original]
  foreach master [lrange $trim_masters 0 [expr {$faster < 0 ? "end" : $faster - 1}]] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set hold [get_property $output slack_min]
    set score [expr {min([get_property $output slack_max], $hold)}]
    if {$hold >= 10.0 && $score > $best_score} {
      set best $master
      set best_score $score
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    incr trimmed
    puts [format "eco: %s %s to %s, setup and hold slack at least %.1f ps" $name $original $best $best_score]
  }
}
puts "eco: [dict size $hold_cells] delay cells on paths under 20 ps of setup slack, $trimmed stepped down"

# HOLD AND SETUP
# Hold keeps 10 ps in hand: shift mode counts the stream ports from the mean scan_clk arrival, which the lane trees
# pull a few ps earlier than clk_core's mean.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use [get_lib_cells HB*]
repair_timing -setup -skip_last_gasp

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set same [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
  if {$same && $status in {PLACED FIRM}} {
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  } elseif {!$same && $status eq "FIRM"} {
    lappend held [list $inst FIRM]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
global_route -end_incremental

# REROUTE
# Every signal net loses its detailed wires and is routed again on its global route guides. Routing only the
# touched nets again left the router with over a million markers against the kept wires.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  incr changed
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $changed cells new, resized or moved, $removed removed, $rerouted nets routed again"
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_placement -verbose
global_connect
write_stage 13_eco
