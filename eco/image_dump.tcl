source flow/config.tcl
load_stage $build_dir/6_final.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# ECO PICTURE
# The outline dump of release 1.1 with every cell that the ECO added drawn as a 4 um square in the clock tree's
# colour, so that the patch shows at the picture's scale; other cells keep their kinds. Release 1.2's stage also
# lists the cells of its shift-mode hold step, which release 1.1's folder does not have.
set added [dict create]
set lists {eco_patch_added.txt eco_repair_added.txt}
if {[file exists $report_dir/eco_shift_added.txt]} {
  lappend lists eco_shift_added.txt
}
foreach file $lists {
  set channel [open $report_dir/$file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set added $name 1
  }
  close $channel
}
set channel [open $report_dir/layout_eco.txt w]
set die [$block getDieArea]
puts $channel "die 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]"
set marks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  if {[dict exists $added [string map {\\ {}} [$inst getName]]] || [dict exists $added [$inst getName]]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lappend marks "clock [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]"
    continue
  }
  puts $channel "$kind [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
}
puts $channel [join $marks \n]
close $channel
puts "image: [llength $marks] ECO cells marked"
