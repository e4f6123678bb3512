# An OR5x2 with its other inputs tied low stands between the leaf net and the clock pin of one of the earliest
# clk_core flops. Its output falls through five PMOS devices in series, about 48 ps later than it rises at SS, so the
# falling edge reaches that flop past the insertion bound while the rising edge stays within it.
set block [ord::get_db_block]
set pattern {u_interference_detector.g_power\[0\].u_bin_power.im_low\[7\]*}
foreach inst [$block getInsts] {
  if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
    set flop $inst
  }
}
if {![info exists flop]} {
  error "no flop u_interference_detector.g_power\[0\].u_bin_power.im_low\[7\]"
}
set clock_pin [$flop findITerm CLK]
set leaf_net [$clock_pin getNet]
$clock_pin disconnect

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] clock_or_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low_net [odb::dbNet_create $block clock_or_low]
[$tie findITerm L] connect $low_net

set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR5x2_ASAP7_75t_R] clock_or]
$gate setLocation {*}[$flop getLocation]
$gate setPlacementStatus PLACED
foreach pin {A B C D} {
  [$gate findITerm $pin] connect $low_net
}
[$gate findITerm E] connect $leaf_net
set gated_net [odb::dbNet_create $block clock_or_net]
[$gate findITerm Y] connect $gated_net
$clock_pin connect $gated_net
