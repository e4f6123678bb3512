# A spare flop of group 0 stitched into a chain ahead of a core flop, an input of group 1 moved to group 2's tie,
# and group 3 without its XOR. The tie nets are dont_touch, so that is cleared before each edit.
set block [ord::get_db_block]
foreach name {spare_g0_logic_low spare_g1_logic_high spare_g2_logic_high spare_g3_logic_low} {
  [$block findNet $name] setDoNotTouch 0
}

set spare [$block findInst spare_g0_flop0]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
      [[$inst findITerm SI] getNet] ne "NULL"} {
    set core_flop $inst
    break
  }
}
set chain_net [[$core_flop findITerm SI] getNet]
[$core_flop findITerm SI] disconnect
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
set spare_output [odb::dbNet_create $block spare_g0_flop0_chain]
[$spare findITerm QN] connect $spare_output
[$core_flop findITerm SI] connect $spare_output

set nand_input [[$block findInst spare_g1_nand2] findITerm A]
$nand_input disconnect
$nand_input connect [$block findNet spare_g2_logic_high]

odb::dbInst_destroy [$block findInst spare_g3_xor2]
