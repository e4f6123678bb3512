source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl
source $platform_dir/liberty_suppressions.tcl
source eco/route_near.tcl

# FUNCTIONAL HOLD AFTER THE CLOCK SLEW STAGE
# The ECO stage repairs hold before the clock slew stage, which then steps up clock drivers, and an earlier launch
# clock takes hold slack from the paths that start behind it. In the first run of this flow at commit 667ceb5 the slew
# stage stepped leaf driver core_leaf_22 up from BUFx2 to BUFx4f, and the final report gave -3.4 ps of hold at FF from
# u_segment_buffer.macro_enable[3] to the ce_in pin of u_segment_buffer.u_sb3.u_macro. This stage works on a copy of
# the clock slew stage's database, whose SPEF eco/extract.tcl wrote in a session of its own (extraction drops the
# router's patches from the database that it reads). Every functional endpoint under the margin gets a buffer or delay
# cell ahead of its own pin, so that no shared net is slowed, and the smallest cell of the ladder that reaches the
# margin is kept as long as the pin keeps the setup floor. An endpoint that no cell mends is left and printed, and the
# sign-off run judges it.
set database $::env(ECO_DATABASE)
load_corners $database
load_timing
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $database].spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set hold_margin 5.0
set setup_floor 10.0
set ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
# The endpoints are collected first: a netlist change frees the timer's path objects.
set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $hold_margin] {get_property $path endpoint}]
puts "hold: [llength $endpoints] endpoints under $hold_margin ps"
set index 0
set left 0
foreach pin $endpoints {
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "NULL" || $load eq ""} {
    puts "hold: [get_full_name $pin] left: not a cell pin"
    incr left
    continue
  }
  # The database escapes brackets in names, the timer does not: names below are the database's.
  set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
  set before_hold [get_property $pin slack_min]
  set before_setup [get_property $pin slack_max]
  set box [$load getBBox]
  set location [list [expr {double([$box xCenter]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$box yCenter]) / [$block getDbUnitsPerMicron]}]]
  set buffer final_hold_$index
  insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] -buffer_name $buffer \
    -net_name ${buffer}_net -location $location
  incr index
  # The new cell is the driver of the pin's new net (insert_buffer may name it otherwise).
  set inst NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL" || [dict exists $before [$inst getName]]} {
    error "hold: insert_buffer left no new cell ahead of $pin_name"
  }
  set kept ""
  foreach cell $ladder {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[get_property $pin slack_max] < $setup_floor} break
    set kept $cell
    if {[get_property $pin slack_min] >= $hold_margin} break
  }
  if {$kept eq ""} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    $load connect $input_net
    puts [format "hold: %.1f ps at %s left: setup %.1f ps" $before_hold $pin_name $before_setup]
    incr left
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  puts [format "hold: %.1f to %.1f ps at %s with %s, setup %.1f to %.1f ps" $before_hold \
    [get_property $pin slack_min] $pin_name $kept $before_setup [get_property $pin slack_max]]
}
set_dont_use [get_lib_cells HB*]

# PLACEMENT
# Only the new cells move: every other cell is locked around the legalizer and given its status back.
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
if {[llength $new_cells]} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
}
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
set channel [open $report_dir/final_hold_added.txt w]
puts -nonewline $channel [join [lmap inst $new_cells {string cat [$inst getName] " " [[$inst getMaster] getName] \n}] ""]
close $channel
global_route -end_incremental
if {[llength $new_cells]} {
  route_again_near $new_cells $report_dir/final_hold_drc.rpt
}
puts "hold: [llength $new_cells] cells added, $left endpoints left, [dict size $touched] nets routed again"
global_connect
write_db $database
