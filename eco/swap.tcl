source flow/config.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
load_corners $build_dir/3_repair.odb
load_timing
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The extraction after the stage's routing. A swapped cell's nets lose their annotation in the timer, which would then
# time them without wires, so the SPEF is read again before every check.
proc read_parasitics {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/2_route.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# LANE INPUTS
# The cells between the lane pins and their capture flops keep their masters, since the lane table budgets their
# delay against the lane clock's, not against the period.
set lane_cells [dict create]
set pending {}
foreach port [get_ports {rx_data* rx_frame*}] {
  lappend pending [[ord::get_db_block] findNet [get_full_name $port]]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $lane_cells [$inst getName]] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    dict set lane_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "eco: [dict size $lane_cells] cells on the lane inputs keep their masters"

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc worst_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# THRESHOLD SWAPS
# On the routed database, after every repair, a flop, logic cell or data buffer with slack to spare takes the RVT twin
# of its LVT or SLVT master. The twin has the same footprint and pins, so no net is routed again; a trial that swapped
# before routing left the router with 18,144 markers against 2,048. RVT flops draw less clock-pin power at the tree's
# slews, and RVT logic less internal power. A swap that leaves less than 50 ps of setup slack or 20 ps of hold slack
# at any of the cell's pins is taken back. Clock-network cells keep their masters, and flops swap only on quiet leaves
# (below).
set swap_setup 50.0
set swap_hold 20.0

# QUIET LEAVES
# A flop's RVT twin has about 3% less clock-pin capacitance, so swapping it moves the arrival of its clock leaf and of
# every flop on that leaf (a trial that swapped flops freely lost 0.8 ps of worst setup slack this way). A flop is
# swapped only where every load of its leaf net is a flop with twice the setup margin and the hold margin before any
# swap, so that no path that the shift touches is near its limit. Leaves that hold a lane receiver's capture flops
# keep their masters, since the lane table budgets those arrivals.
proc is_flop {master} {
  return [regexp {^(SDF|DFF)} $master]
}
set quiet_leaves [dict create]
set leaves_seen [dict create]
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  set leaf [$clock_term getNet]
  set leaf_name [$leaf getName]
  if {[dict exists $leaves_seen $leaf_name]} continue
  dict set leaves_seen $leaf_name 1
  set quiet 1
  foreach load [$leaf getITerms] {
    if {![$load isInputSignal]} continue
    set load_inst [$load getInst]
    if {![is_flop [[$load_inst getMaster] getName]] || [string match u_lane_receiver* [$load_inst getName]]} {
      set quiet 0
      break
    }
    lassign [worst_slacks $load_inst] setup hold
    if {$setup < 2 * $swap_setup || $hold < $swap_hold} {
      set quiet 0
      break
    }
  }
  if {$quiet} {
    dict set quiet_leaves $leaf_name 1
  }
}
puts "eco: [dict size $quiet_leaves] of [dict size $leaves_seen] flop clock leaves are quiet"

set baseline_setup [sta::worst_slack -max]
set baseline_hold [sta::worst_slack -min]
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[regexp {^(ICG|TIE|TAP|FILL|DECAP)} $base] || [dict exists $lane_cells [$inst getName]]} continue
  if {[is_flop $master]} {
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL" || \
        ![dict exists $quiet_leaves [[$clock_term getNet] getName]]} continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} continue
  lassign [worst_slacks $inst] setup hold
  if {$setup < 2 * $swap_setup || $hold < $swap_hold} continue
  lappend swaps [list $inst $master $twin]
}
set tried [llength $swaps]

# All swaps go in at once, and those that fall under the margins are taken back until none does. A trial that checked
# without reading the SPEF again kept swaps that left a path at -76 ps.
foreach swap $swaps {
  lassign $swap inst master twin
  $inst swapMaster $twin
}
for {set round 1} {$round <= 6} {incr round} {
  read_parasitics
  set kept {}
  set reverted 0
  foreach swap $swaps {
    lassign $swap inst master twin
    lassign [worst_slacks $inst] setup hold
    if {$setup < $swap_setup || $hold < $swap_hold} {
      $inst swapMaster [find_master $master]
      incr reverted
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept
  puts "eco: threshold swap round $round, $reverted taken back"
  if {!$reverted} break
}
set swapped [llength $swaps]
read_parasitics
puts "eco: $swapped of $tried cells with slack swapped to RVT"
set flops_swapped [llength [lsearch -all -regexp [lmap swap $swaps {[[lindex $swap 0] getMaster] getName}] {^(SDF|DFF)}]]
puts "eco: $flops_swapped of them flops"

# The swaps may not spend the worst slack of the whole design at either corner (times in ps). The timer carries the
# worst slew of all of a cell's inputs to its output, so a swapped cell on a side path can slow a path that keeps its
# masters: in the first trial of this step, the worst path's own cells were unchanged, its slews rose from a side
# input (44.0 to 46.8 ps at one output), and its slack fell from +8.18 to +7.72 ps. Where the worst slack falls,
# the swaps in the fan-in of the side inputs of the worst paths, up to three cells back, are taken back.
proc fanin_cells {iterm depth near_name} {
  upvar $near_name near
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} return
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $near [$inst getName]]} continue
    dict set near [$inst getName] 1
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        fanin_cells $input [expr {$depth - 1}] near
      }
    }
  }
}
proc take_back_near {kind limit} {
  upvar swaps swaps
  set near [dict create]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100 -endpoint_path_count 1 -slack_max $limit] {
    # The database escapes brackets in names and the timer does not, so pins are matched as database objects.
    set on_path [dict create]
    set iterms {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend iterms $iterm
      dict set on_path [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      dict set near [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ![dict exists $on_path [$inst getName]/[[$input getMTerm] getName]]} {
          fanin_cells $input 3 near
        }
      }
    }
  }
  set kept {}
  set reverted 0
  foreach swap $swaps {
    lassign $swap inst master twin
    if {[dict exists $near [$inst getName]]} {
      $inst swapMaster [find_master $master]
      incr reverted
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept
  return $reverted
}
for {set round 1} {$round <= 4} {incr round} {
  set final_setup [sta::worst_slack -max]
  set final_hold [sta::worst_slack -min]
  puts [format "eco: worst setup %.2f ps before the swaps, %.2f after; worst hold %.2f before, %.2f after" \
    $baseline_setup $final_setup $baseline_hold $final_hold]
  set reverted 0
  if {$final_setup < $baseline_setup - 0.1} {
    incr reverted [take_back_near max [expr {$baseline_setup + 2.0}]]
  }
  if {$final_hold < min($baseline_hold - 0.1, $swap_hold)} {
    incr reverted [take_back_near min [expr {min($baseline_hold, $swap_hold) + 2.0}]]
  }
  if {!$reverted} break
  puts "eco: $reverted swaps near the worst paths taken back"
  read_parasitics
}
set final_setup [sta::worst_slack -max]
set final_hold [sta::worst_slack -min]
if {$final_setup < $baseline_setup - 0.1 || $final_hold < min($baseline_hold - 0.1, $swap_hold)} {
  error "eco: the threshold swaps spent worst slack"
}
set swapped [llength $swaps]
puts "eco: $swapped cells swapped to RVT in the end"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set channel [open $build_dir/reports/eco_swapped.txt w]
puts -nonewline $channel [join [lmap swap $swaps {string cat [[lindex $swap 0] getName] \n}] ""]
close $channel
write_db $build_dir/3_repair.odb
