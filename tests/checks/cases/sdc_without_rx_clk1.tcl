# The functional constraints lose the create_clock of lane 1, so every command that names rx_clk1 matches nothing
# and lane 1's capture flops are left unclocked.
if {$mode eq "func"} {
  regsub -all -line {^create_clock .*rx_clk1.*$} $constraints {} constraints
}
