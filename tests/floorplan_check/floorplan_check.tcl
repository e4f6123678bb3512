source flow/config.tcl
set failures 0

proc item {name ok detail} {
  puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# START UTILIZATION
# Measured on the floorplan database, whose cells are the scan-swapped netlist before any repair.
set floorplan_database [odb::dbDatabase_create]
odb::read_db $floorplan_database $build_dir/3_floorplan.odb
set block [[$floorplan_database getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {$area / ($core_width * $core_height)}]
item utilization [expr {$start_utilization == 0.52 && abs($utilization - 0.52) <= 0.01}] \
  [format "setting %.2f, measured %.1f%% of %.1f x %.1f um" $start_utilization [expr {100 * $utilization}] \
  $core_width $core_height]
item aspect [expr {abs($core_height / $core_width - 2.0) < 0.01}] \
  [format "height / width %.3f, long sides west and east" [expr {$core_height / $core_width}]]
odb::dbDatabase_destroy $floorplan_database

# PLACED DESIGN
read_db $build_dir/9_place.odb
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "case: $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# HALOS AND KEEP-OUTS
# Each macro lies inside a placement blockage at least macro_halo wider, and no cell but a tap enters that ring.
set halo [expr {round($macro_halo * 1000)}]
set blockages [$block getBlockages]
set unguarded {}
foreach inst $macros {
  set box [$inst getBBox]
  set guarded 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded [$inst getName]
  }
}
set intruders {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell_box yMax]} {
      lappend intruders [$cell getName]
      break
    }
  }
}
item keep-outs [expr {[llength $unguarded] == 0 && [llength $intruders] == 0}] \
  "halo $macro_halo um; unguarded macros: [llength $unguarded] [lrange $unguarded 0 2]; cells in halos: [llength $intruders] [lrange $intruders 0 2]"

# MACRO ROWS AND ORIENTATIONS
# South and middle rows are flipped (MX, or R180 when mirrored), the north row upright (R0 or MY). Each macro's pin
# edge faces a vertical channel of 16 um or more, to the next macro or the core's edge.
set row_height 84000
set wrong {}
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  # A row is told by position: the flow snaps each macro's pins to M4 tracks, which moves it by less than one
  # 48 nm pitch off the core's edge, so the edge rows are those within a row height of the core's edges.
  if {[$box yMin] < [$core yMin] + $row_height / 2} {
    set allowed {MX R180}
    set row south
  } elseif {[$box yMax] > [$core yMax] - $row_height / 2} {
    set allowed {R0 MY}
    set row north
  } else {
    set allowed {MX R180}
    set row middle
  }
  if {$orientation ni $allowed} {
    lappend wrong "[$inst getName] $orientation in the $row row"
  }
  set pin_edge [expr {$orientation in {R0 MX} ? "west" : "east"}]
  set gap 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$pin_edge eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    }
    if {$pin_edge eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$gap < 16000} {
    lappend narrow [format "%s %.1f um" [$inst getName] [microns $gap]]
  }
}
item macro-orientation [expr {[llength $wrong] == 0 && [llength $macros] == 23}] \
  "[llength $macros] macros; wrong: [llength $wrong] [lrange $wrong 0 2]"
item macro-channels [expr {[llength $narrow] == 0}] "pin channels under 16 um: [llength $narrow] [lrange $narrow 0 3]"

# PIN SIDES
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    rx_* {set side west}
    s_axis_* {set side north}
    m_axis_* {set side east}
    default {set side south}
  }
  if {[llength [$bterm getBPins]] == 0 || [side_of $bterm] ne $side} {
    lappend misplaced $name
  }
}
set lane_order {rx_clk0 rx_data0\[0\] rx_data0\[1\] rx_frame0 rx_clk1 rx_data1\[0\] rx_data1\[1\] rx_frame1}
set heights {}
foreach name $lane_order {
  set bterm [$block findBTerm $name]
  lappend heights [expr {$bterm eq "NULL" ? -1 : [[[lindex [$bterm getBPins] 0] getBBox] yMin]}]
}
set ordered [expr {$heights eq [lsort -integer $heights] && [llength [lsort -unique $heights]] == 8}]
item pin-sides [expr {[llength $misplaced] == 0 && $ordered}] \
  "[llength [$block getBTerms]] pins; off their side: [llength $misplaced] [lrange $misplaced 0 3]; lanes south to north in the front end's order: $ordered"

# ROUTING LAYERS
# Signals use M1 to M7 and the supply mesh reaches M8 and M9.
set signal_top [[$tech findLayer $signal_layer_max] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer {M8 M9} {
      if {[$wire getLength] > 0 && [llength [$wire getShapes]] > 0} {
        foreach shape [$wire getShapes] {
          if {[[$shape getTechLayer] getName] eq $layer} {
            incr high_wires
          }
        }
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
item routing-layers [expr {$signal_layer_max eq "M7" && [llength $high_pins] == 0 && $high_wires == 0 &&
  "M8" in $supply_layers && "M9" in $supply_layers}] \
  "signal layers $signal_layer_min to $signal_layer_max; pins above: [llength $high_pins]; signal wires on M8/M9: $high_wires; supply layers: $supply_layers"

# SCAN CHAINS
# A chain runs from scan_in[i] through SI and QN pins, across buffers and inverters, to scan_out[i]. Spare flops
# are not counted here; the spare items below keep them off the chains.
set scan_flops {}
set open_inputs 0
set chained {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs > 0} {
  item scan-chains 0 "chains are not stitched yet: $open_inputs of [llength $scan_flops] scan inputs are open"
} else {
  proc next_scan_input {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $iterm]
        }
        if {[regexp {^(BUF|INV|HB)} $master] && $inst ni $seen} {
          lappend seen $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
    return ""
  }
  set on_chains 0
  set broken {}
  for {set chain 0} {$chain < 18} {incr chain} {
    set step [next_scan_input [[$block findBTerm scan_in\[$chain\]] getNet]]
    set length 0
    # Each step is the kind of pin (flop or port) and the pin.
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
      incr length
      lappend chained [[[lindex $step 1] getInst] getName]
      set step [next_scan_input [[[[lindex $step 1] getInst] findITerm QN] getNet]]
    }
    if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$chain\]"} {
      lappend broken $chain
    }
    incr on_chains $length
  }
  item scan-chains [expr {[llength $broken] == 0 && $on_chains == [llength $scan_flops]}] \
    "18 chains, $on_chains of [llength $scan_flops] scan flops on them; broken chains: $broken"
}

# SPARE GROUPS
# A group is every instance named spare_gN_*, FIRM, with exactly this mix of masters.
set spare_mix [lsort {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L
}]
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
    dict lappend group_cells $number $inst
  }
}
set numbers [lsort -integer [dict keys $group_cells]]
set wrong_mix {}
set complete {}
foreach number $numbers {
  set cells [dict get $group_cells $number]
  set masters [lsort [lmap inst $cells {[$inst getMaster] getName}]]
  set loose [lmap inst $cells {expr {[$inst getPlacementStatus] in {FIRM LOCKED} ? [continue] : $inst}}]
  if {$masters ne $spare_mix || [llength $loose]} {
    lappend wrong_mix spare_g$number
    continue
  }
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  foreach inst $cells {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  lappend complete [list $number $left $bottom $right $top]
}
set numbered [expr {[llength $numbers] > 0 && [lindex $numbers end] == [llength $numbers] - 1}]
item spare-groups [expr {$numbered && [llength $wrong_mix] == 0}] \
  "[llength $numbers] groups, numbered from 0 without gaps: $numbered; wrong mix or not fixed: [llength $wrong_mix] [lrange $wrong_mix 0 3]"

# SPARE DISTANCE
# From the centre of every placed standard cell (taps aside) to the farthest corner of the nearest complete group.
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach group $complete {
    lassign $group number left bottom right top
    set dx [expr {max(abs($x - $left), abs($x - $right))}]
    set dy [expr {max(abs($y - $bottom), abs($y - $top))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
item spare-distance [expr {$worst <= 30000}] \
  [format "worst %.2f um to a whole group (limit 30), from %s" [microns $worst] $worst_cell]

# SPARE PINS
# Every input is on a tie of its own group, every output but a tie's is open, and no spare flop is on a chain.
set off_tie {}
set driven {}
foreach number $numbers {
  foreach inst [dict get $group_cells $number] {
    set is_tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set source ""
        if {$net ne "NULL"} {
          foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
              set source [[$pin getInst] getName]
            }
          }
        }
        if {$source ni [list spare_g${number}_tie_low spare_g${number}_tie_high]} {
          lappend off_tie [$inst getName]/[[$iterm getMTerm] getName]
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && !$is_tie} {
        lappend driven [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
item spare-ties [expr {[llength $numbers] > 0 && [llength $off_tie] == 0}] \
  "spare inputs not on a tie of their own group: [llength $off_tie] [lrange $off_tie 0 3]"
item spare-outputs [expr {[llength $numbers] > 0 && [llength $driven] == 0}] \
  "spare outputs on a net: [llength $driven] [lrange $driven 0 3]"
set spare_chained [lsearch -all -inline -glob $chained spare_*]
item spare-chains [expr {$open_inputs == 0 && [llength $spare_chained] == 0}] \
  "spare flops on a chain: [llength $spare_chained] [lrange $spare_chained 0 3]"

puts "floorplan check: $failures failing items"
if {$failures} {
  exit 1
}
