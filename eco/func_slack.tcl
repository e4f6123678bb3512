# Functional setup slack at every register input pin of the repaired database, for eco/shift_hold.tcl: that step
# times shift mode, where a delay cell for hold cannot see the functional setup that it spends.
source flow/config.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
set database $build_dir/3_repair.odb
set parasitics $build_dir/2_route.spef
if {[info exists ::env(ECO_DATABASE)]} {
  set database $::env(ECO_DATABASE)
  set parasitics [file rootname $database].spef
}
load_corners $database
load_timing
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set channel [open $build_dir/reports/func_setup_slack.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set slack [get_property [get_pins $pin_name] slack_max]
    puts $channel "$pin_name $slack"
    incr count
  }
}
close $channel
puts "eco: functional setup slack of $count register input pins written"
