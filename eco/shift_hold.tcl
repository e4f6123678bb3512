source flow/config.tcl
source flow/corners.tcl
source flow/report_stage.tcl
source $platform_dir/liberty_suppressions.tcl
source eco/route_near.tcl
set database $build_dir/3_repair.odb
set parasitics $build_dir/2_route.spef
if {[info exists ::env(ECO_DATABASE)]} {
  set database $::env(ECO_DATABASE)
  set parasitics [file rootname $database].spef
}
load_corners $database
load_timing
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports

# EXTRACTED PARASITICS
# The extraction after the stage's routing; the few nets that repair changed since take estimates from it.
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}

# SLEW AND SHIFT MODE HOLD
# Slew and capacitance are repaired first, 20% under the limits, which are the same in both modes. The stream and
# lane inputs are timed in shift from the mean scan_clk arrival, which the functional repair does not see. Hold keeps
# 8 ps in hand.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -min -digits 1

# Registers behind clock gates: OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with shift
# mode's case analysis on the scan_enable port the gated registers go untimed here, while the sign-off command times
# them (trial 1 failed shift-mode hold at s_axis_tdata[4] to u_control_input.buffer_data[1][4], which this session
# did not see). The session moves the case analysis from the port to the scan flops' SE pins: each flop still takes
# SI, and the gates pass the clock.
set flop_enables {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    lappend flop_enables [$inst getName]/SE
  }
}
unset_case_analysis [get_ports scan_enable]
set_case_analysis 1 [get_pins $flop_enables]
puts "eco: case analysis 1 on [llength $flop_enables] scan flop SE pins in place of the scan_enable port"
report_worst_slack -min -digits 1

# Hold is mended at each failing endpoint itself, by a buffer or delay cell ahead of the register's pin, so that no
# shared net is slowed. A cell is taken only if twice the hold it adds (the slow corner's delay is larger than the
# fast corner's) leaves 25 ps of the pin's functional setup slack, which eco/func_slack.tcl wrote from a functional
# session. repair_timing -hold in this session, blind to functional setup, put HB4xp67 (100 ps) on m_axis_tready for
# a hold of 1.5 ps at u_result_output.skid_valid (trial 8: functional setup -67.7 ps).
set func_slack [dict create]
set channel [open $build_dir/reports/func_setup_slack.txt]
while {[gets $channel line] >= 0} {
  # Names keep their backslashes, so the line is cut at its last space rather than read as a list.
  set cut [string last " " $line]
  dict set func_slack [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end]
}
close $channel
set hold_margin 8.0
set ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells HB*]
set index 0
# The endpoints are collected first: a netlist change frees the timer's path objects.
set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $hold_margin] {get_property $path endpoint}]
foreach pin $endpoints {
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "NULL" || $load eq ""} {
    puts "eco: shift hold at [get_full_name $pin] left: not a cell pin"
    continue
  }
  # The database escapes brackets in names, the timer does not: names below are the database's.
  set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
  set before_hold [get_property $pin slack_min]
  if {![dict exists $func_slack $pin_name]} {
    puts "eco: shift hold [format %.1f $before_hold] ps at $pin_name left: not a register input"
    continue
  }
  set setup [dict get $func_slack $pin_name]
  set buffer shift_hold_$index
  insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] -buffer_name $buffer \
    -net_name ${buffer}_net -location [lmap value [[$load getInst] getLocation] \
    {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  incr index
  # The new cell is the driver of the pin's new net (insert_buffer may name it otherwise).
  set inst NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL" || [dict exists $before [$inst getName]]} {
    error "eco: insert_buffer left no new cell ahead of $pin_name"
  }
  set kept ""
  foreach cell $ladder {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set hold [get_property $pin slack_min]
    if {2 * ($hold - $before_hold) > $setup - 25.0} break
    set kept $cell
    if {$hold >= $hold_margin} break
  }
  if {$kept eq ""} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    $load connect $input_net
    puts "eco: shift hold [format %.1f $before_hold] ps at $pin_name left: functional setup [format %.1f $setup] ps"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  set hold [get_property $pin slack_min]
  puts "eco: shift hold [format %.1f $before_hold] to [format %.1f $hold] ps at $pin_name with $kept,\
    functional setup [format %.1f $setup] ps before"
}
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
if {[llength $new_cells]} {
  route_again_near $new_cells $report_dir/eco_shift_drc.rpt
}
check_placement -verbose
global_connect
write_db $database
