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
# at any of the cell's pins is taken back. Clock-network cells keep their masters.
set swap_setup 50.0
set swap_hold 20.0
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[regexp {^(ICG|TIE|TAP|FILL|DECAP)} $base] || [dict exists $lane_cells [$inst getName]]} continue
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set channel [open $build_dir/reports/eco_swapped.txt w]
puts -nonewline $channel [join [lmap swap $swaps {string cat [[lindex $swap 0] getName] \n}] ""]
close $channel
write_db $build_dir/3_repair.odb
