source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/7_stitch.odb
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves an input alone when its net already meets buffers only, as synthesis left the descriptor
# inputs and rst_core_n on one BUFx16f each, and it skips clock ports and inputs under case analysis. Every input
# that still meets other cells gets a buffer of its own at the pin. The clock ports meet their clock mux alone, and
# test_mode is held constant in both modes.
buffer_ports -inputs -outputs

proc port_loads {bterm} {
  set others {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend others $iterm
    }
  }
  return $others
}

set port_buffer BUFx2_ASAP7_75t_L
set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk_core rx_clk0 rx_clk1 test_mode} ||
      [$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [port_loads $bterm]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set base [regsub -all {[][]} $name _]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -buffer_name port_buffer_$base \
    -net_name ${base}_buffered -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  incr inserted
}
puts "repair: $inserted input buffers inserted by insert_buffer"
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk_core rx_clk0 rx_clk1 test_mode} || [$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [port_loads $bterm]]} {
    error "repair: port [$bterm getName] still meets [llength [port_loads $bterm]] cells other than buffers"
  }
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design; each load gets its own beside it.
foreach {cell port} [list $tie_high_cell H $tie_low_cell L] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# PLACEMENT REPEATERS
# Timing-driven global placement sizes its repeaters for slew alone and keeps them, and most stay to the end with far
# more slack than they need (release 1.1: 1,834 of BUFx3 to BUFx10 with over 100 ps at every corner, 0.6 mW). Those
# with 100 ps of setup slack at this stage step down to BUFx2 of the same flavour, unless that takes the slew on
# their net past 240 ps, three quarters of the slow corner's 320 ps limit. Stepping every one down gave repair_design
# 244 slew misses to mend with 505 new buffers, for more cell area than it saved.
set stepped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match place* [$inst getName]] || ![regexp {^BUFx(3|4f|5|6f|10|12f|16f|24)_} [$master getName]]} continue
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property $output slack_max]
  if {![string is double -strict $slack] || $slack < 100.0} continue
  $inst swapMaster [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?_} [$master getName] BUFx2_]]
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > 240.0} {
    $inst swapMaster $master
    incr kept
  } else {
    incr stepped
  }
}
puts "repair: $stepped placement repeaters with 100 ps of setup slack stepped down to BUFx2, $kept kept for slew"
estimate_parasitics -placement

# ELECTRICAL AND SETUP REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
global_connect
write_stage 8_repair
