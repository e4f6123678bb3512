# A delay cell stands between the leaf net and the clock pin of the latest flop on clk_core, as a hold repair made
# on the clock pin would leave it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_fft_pipeline.u_delay5.line_im[5][15]$_DFF_P_}} {
    set flop $inst
  }
}
set clock_pin [$flop findITerm CLK]
set leaf_net [$clock_pin getNet]
$clock_pin disconnect

set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] clock_delay]
$delay_cell setLocation {*}[$flop getLocation]
$delay_cell setPlacementStatus PLACED
[$delay_cell findITerm A] connect $leaf_net
set delayed_net [odb::dbNet_create $block clock_delay_net]
[$delay_cell findITerm Y] connect $delayed_net
$clock_pin connect $delayed_net
