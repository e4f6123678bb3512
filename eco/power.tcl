source flow/config.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
source eco/route_near.tcl
package require json
load_corners $::env(ECO_START)
load_timing
set_routing_layers -clock M6-M7
set block [ord::get_db_block]
set database [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

set channel [open $::env(ECO_GATES)]
set plan [json::json2dict [read $channel]]
close $channel

# Names from the netlists carry brackets that the database keeps escaped.
proc escaped {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: $name is not in the database"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  $net setSigType $type
  return $net
}

# The net that a chain of buffers repeats, and every buffered copy of it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffered_source {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A condition net is taken from the copy whose driver lies nearest the gate, so that a reset or enable that spans
# the die gains only a short branch. Copies with less than 40 ps of setup slack are passed over, so that the new load
# slows no path that repair would then have to rebuffer.
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e18
  set best_slack -1e18
  set pending [list [buffered_source $net]]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $current]
    if {$driver ne "NULL" && [$current getSigType] eq "SIGNAL"} {
      lassign [centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
      set usable [expr {$slack >= 40.0}]
      set best_usable [expr {$best_slack >= 40.0}]
      if {($usable && (!$best_usable || $distance < $best_distance)) || (!$best_usable && $slack > $best_slack)} {
        set best $current
        set best_distance $distance
        set best_slack $slack
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $best
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

set before [dict create]
set start_gates {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend start_gates $inst
  }
}
set new_cells {}
set removed_cells {}
set touched [dict create]

remove_fillers
global_route -start_incremental

# Slack for the choice of condition nets comes from the start database's own extraction.
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ECO_START)].spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# CLOCK GATES
# A gate takes the place of the leaf driver for its flops: it hangs on the region net that fed the leaf, so the flops
# keep the same number of stages from the root. Its size follows the tree's own steps by pin load in fF.
set gate_sizes {ICGx2_ASAP7_75t_SL 3.0 ICGx3_ASAP7_75t_SL 5.0 ICGx4_ASAP7_75t_SL 8.0 ICGx5_ASAP7_75t_SL 1e9}
set index 0
set gated 0
foreach group [dict get $plan groups] {
  set leaf [find_inst [dict get $group leaf]]
  set region [[$leaf findITerm A] getNet]
  set flops [lmap name [dict get $group flops] {find_inst $name}]
  set load 0.0
  set xs {}
  set ys {}
  foreach flop $flops {
    set pin [get_lib_pins [[$flop getMaster] getName]/CLK]
    set load [expr {$load + [lindex [get_property [lindex $pin 0] capacitance] 0]}]
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  foreach {master limit} $gate_sizes {
    if {$load <= $limit} break
  }
  set gate [new_cell $master power_gate_$index $x $y]
  set clock [new_net power_gate_${index}_clock CLOCK]
  [$gate findITerm CLK] connect $region
  [$gate findITerm GCLK] connect $clock
  touch $region
  touch $clock

  # scan enable from the nearest gate of the tree
  set best ""
  set best_distance 1e18
  foreach other $start_gates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set scan_enable [[$best findITerm SE] getNet]
  [$gate findITerm SE] connect $scan_enable
  touch $scan_enable

  # ENABLE
  # The flops hold while every net of the condition has its value, so the gate opens when any one differs.
  set terms {}
  foreach term [dict get $group hold] {
    lassign $term name value
    lappend terms [list [nearest_copy [find_net $name] $x $y] $value]
  }
  set enable_name power_gate_${index}_enable
  if {[llength $terms] == 1} {
    lassign [lindex $terms 0] net value
    if {$value == 0} {
      set enable $net
    } else {
      set inverter [new_cell INVx1_ASAP7_75t_R ${enable_name}_inv $x $y]
      set enable [new_net $enable_name]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $enable
    }
  } elseif {[llength $terms] == 2} {
    set high [lmap term $terms {expr {[lindex $term 1] == 1 ? [lindex $term 0] : [continue]}}]
    set low [lmap term $terms {expr {[lindex $term 1] == 0 ? [lindex $term 0] : [continue]}}]
    set enable [new_net $enable_name]
    if {[llength $high] == 2} {
      set cell [new_cell NAND2x1_ASAP7_75t_R ${enable_name}_nand $x $y]
      [$cell findITerm A] connect [lindex $high 0]
      [$cell findITerm B] connect [lindex $high 1]
    } elseif {[llength $low] == 2} {
      set cell [new_cell OR2x2_ASAP7_75t_R ${enable_name}_or $x $y]
      [$cell findITerm A] connect [lindex $low 0]
      [$cell findITerm B] connect [lindex $low 1]
    } else {
      # one term holds at 1 and one at 0: NAND of the first and the inverse of the second
      set inverter [new_cell INVx1_ASAP7_75t_R ${enable_name}_inv $x $y]
      set inverse [new_net ${enable_name}_inverse]
      [$inverter findITerm A] connect [lindex $low 0]
      [$inverter findITerm Y] connect $inverse
      set cell [new_cell NAND2x1_ASAP7_75t_R ${enable_name}_nand $x $y]
      [$cell findITerm A] connect [lindex $high 0]
      [$cell findITerm B] connect $inverse
      touch $inverse
    }
    [$cell findITerm Y] connect $enable
  } else {
    error "eco: group [dict get $group register] has a condition of [llength $terms] nets"
  }
  foreach term $terms {
    touch [lindex $term 0]
  }
  [$gate findITerm ENA] connect $enable
  touch $enable

  # FLOPS
  set old_clock [[$leaf findITerm Y] getNet]
  touch $old_clock
  foreach flop $flops {
    set pin [$flop findITerm CLK]
    if {[$pin getNet] ne $old_clock} {
      error "eco: [$flop getName] is not on [$leaf getName]"
    }
    $pin disconnect
    $pin connect $clock
  }
  incr gated [llength $flops]
  puts [format "eco: power_gate_%d %s on %s for %d flops of %s (%.1f fF), hold when %s" $index $master \
    [$region getName] [llength $flops] [dict get $group register] $load \
    [join [lmap term [dict get $group hold] {join $term =}] " and "]]

  # A leaf driver left without loads goes.
  set loads [lmap iterm [$old_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    lappend removed_cells [$leaf getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_clock
    dict unset touched [$old_clock getName]
    puts "eco: leaf driver [lindex $removed_cells end] removed"
  }
  incr index
}
puts "eco: $index clock gates for $gated flops"

# PLACEMENT
# New cells start at their gate's flops; only they are legalized, every start cell locked.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
# One free site on each side of every cell keeps the new cells off the pins of their locked neighbours; an abutting
# gate left a flop's SE pin without an access point (DRT-1231) in a trial.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set channel [open $report_dir/eco_patch_removed.txt w]
puts -nonewline $channel [join [lmap name $removed_cells {string cat $name \n}] ""]
close $channel
set channel [open $report_dir/eco_patch_added.txt w]
puts -nonewline $channel [join [lmap inst $new_cells {string cat [$inst getName] \n}] ""]
close $channel
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, $moved start cells moved"

# ROUTING
# Every net with a new, moved or lost pin loses its wires and is routed again.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set channel [open $report_dir/eco_patch_rerouted.txt w]
puts -nonewline $channel [join [lmap name $rerouted {string cat $name \n}] ""]
close $channel
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental

route_again_near $new_cells $report_dir/eco_drc.rpt
check_placement -verbose
global_connect
write_db $build_dir/2_route.odb
