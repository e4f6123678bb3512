source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl
source $platform_dir/liberty_suppressions.tcl
source eco/route_near.tcl
load_corners $build_dir/13_shift.odb
load_timing
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/13_shift.spef
}
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set report_dir $build_dir/reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/clock_tree.tcl
find_tree_drivers core
unset_timing_derate

# CLOCK PIN SLEW
# The ECO stage's balance can step a leaf driver down past the slew that its loads need, and its slew pass judges
# the wires from before the stage's full reroute: in the first release 2.0 run a BUFx2 leaf driver of 28 flops gave
# 76.4 ps at TT in sign-off (limit 60). Every region buffer and leaf driver whose loads see more than 60 ps at SS
# steps up until they see less, or its largest size is reached.
set slew_limit 60.0
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set resized {}
foreach driver [concat [lmap buffer $::region_buffers {list $buffer region_sizes}] $::leaf_drivers] {
  lassign $driver inst family
  set start [driver_slew $inst]
  if {$start <= $slew_limit} continue
  while {[driver_slew $inst] > $slew_limit && [resize $inst [dict get $tree_settings $family] 1]} {}
  puts [format "clock slew: %s %.1f to %.1f ps at SS, %s to %s" [$inst getName] $start [driver_slew $inst] \
    [dict get $before [$inst getName]] [[$inst getMaster] getName]]
  lappend resized $inst
}
puts "clock slew: [llength $resized] clock drivers stepped up"
read_sdc $::env(FLOW_SDC)

# PLACEMENT AND ROUTING
# A larger master is wider, so the resized drivers are legalized with every other cell locked, and their nets are
# routed again.
if {[llength $resized]} {
  global_route -start_incremental
  # The tree's cells are held FIRM from the tree stage on, so the resized ones are freed for the legalizer.
  set held {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$inst in $resized} {
      lappend held [list $inst $status]
      $inst setPlacementStatus PLACED
    } elseif {$status in {PLACED FIRM}} {
      lappend held [list $inst $status]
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
  set touched [dict create]
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] 1
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "clock slew: [dict size $touched] nets routed again"
  global_route -end_incremental
  route_again_near $resized $report_dir/clock_slew_drc.rpt
}
global_connect
write_db $build_dir/13_slew.odb
