source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/7_global.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# A domain is everything clocked from one clock mux: the cell that its clock port meets first. Its clock is
# followed through buffers, inverters and clock gates to the flops.
proc domain_root {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "scan: $port should meet its clock mux alone, it meets [llength $loads] pins"
  }
  set mux [[lindex $loads 0] getInst]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "scan: the clock mux of $port drives nothing"
}

set flop_domain [dict create]
foreach {domain port} {core clk_core lane0 rx_clk0 lane1 rx_clk1} {
  set queue [list [domain_root $port]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        dict set flop_domain [$inst getName] $domain
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master] && $pin in {A CLK} && $inst ni $seen} {
        lappend seen $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

# Spare flops have their clock on a tie and stay off the chains.
set chains_by_domain {core {} lane0 {} lane1 {}}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  if {![dict exists $flop_domain [$inst getName]]} {
    error "scan: [$inst getName] is clocked from no clock mux"
  }
  dict lappend chains_by_domain [dict get $flop_domain [$inst getName]] $inst
}
dict for {domain flops} $chains_by_domain {
  puts "scan: domain $domain has [llength $flops] scan flops"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc pin_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

proc by_position {flops axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed [lmap inst $flops {list [lindex [centre $inst] $index] $inst}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# Greedy nearest neighbour from a start point; lane chains are short enough for the square cost.
proc nearest_order {flops x y} {
  set order {}
  set left [lmap inst $flops {list $inst {*}[centre $inst]}]
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# CORE CHAINS
# The core flops are cut into 16 strips of equal count from west to east. Each chain climbs the west half of its
# strip and comes back down the east half, so both ends lie at the south edge by the scan pins, which stand in the
# same west-to-east order as the chain numbers.
set core_flops [by_position [dict get $chains_by_domain core] x]
set core_count [llength $core_flops]
set chains {}
for {set strip 0} {$strip < 16} {incr strip} {
  set first [expr {$strip * $core_count / 16}]
  set last [expr {($strip + 1) * $core_count / 16 - 1}]
  set members [lrange $core_flops $first $last]
  set half [expr {[llength $members] / 2}]
  set up [by_position [lrange $members 0 [expr {$half - 1}]] y]
  set down [lreverse [by_position [lrange $members $half end] y]]
  lappend chains [concat $up $down]
}
set in_order [lsort -real -index 1 [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {list $chain [pin_x scan_in\[$chain\]]}]]
set chain_of_strip [lmap entry $in_order {lindex $entry 0}]

# LANE CHAINS
# Falling-edge flops come first: a rising-edge flop that follows one takes its bit half a scan_clk period later, so
# the chain needs no lockup latch at the edge change.
foreach lane {0 1} {
  set falling {}
  set rising {}
  foreach inst [dict get $chains_by_domain lane$lane] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set pin_box [[lindex [[$block findBTerm scan_in\[[expr {16 + $lane}]\]] getBPins] 0] getBBox]
  set falling [nearest_order $falling [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0}]]
  lassign [centre [lindex $falling end]] x y
  lappend chains [concat $falling [nearest_order $rising $x $y]]
}
set chain_numbers [concat $chain_of_strip 16 17]

# SYNCHRONIZER ENDS
# A chain that ends on a synchronizer's first stage would carry a metastable bit to scan_out in functional
# operation: the last flop that is no first stage moves to the end. Synchronizer bits sit together, so the flop
# before a first stage is often another one.
set ordered {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [string match *first_stage* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCHING
# SDFH and SDFL have QN only, so each flop's SI takes the previous flop's QN and the bit inverts at every step. The
# chain files record the inversion from scan_in; the clock tree stage reorders the core chains and writes the files
# that the shift simulation reads.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

set report_dir $build_dir/reports/scan_chains_placed
file mkdir $report_dir
foreach file [glob -nocomplain $report_dir/chain_*.txt] {
  file delete $file
}
set tie_nets {}
foreach chain $chains number $chain_numbers {
  set net [[$block findBTerm scan_in\[$number\]] getNet]
  set lines {}
  set position 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan: [$inst getName] is on two chains"
    }
    $scan_input connect $net
    set master [[$inst getMaster] getName]
    set edge [expr {[string match SDFL* $master] ? "falling" : "rising"}]
    lappend lines [format "%d %s %s %s %s %d" $position [string map {\\ {}} [$inst getName]] $master $edge \
      [dict get $flop_domain [$inst getName]] [expr {$position % 2}]]
    set net [output_net $inst]
    incr position
  }

  # The port buffer that synthesis left on the tied-low scan_out now takes the chain's end.
  set port_net [[$block findBTerm scan_out\[$number\]] getNet]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    error "scan: scan_out\[$number\] is not driven by one buffer"
  }
  set buffer [[lindex $drivers 0] getInst]
  set buffer_input [$buffer findITerm A]
  if {[$buffer_input getNet] ne "NULL"} {
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
  }
  $buffer_input connect $net

  set channel [open [format "%s/chain_%02d.txt" $report_dir $number] w]
  puts $channel "# scan_in\[$number\] -> scan_out\[$number\], [llength $chain] flops, scan_out inverted [expr {[llength $chain] % 2}]"
  puts $channel "# position instance master edge domain inverted"
  puts $channel [join $lines \n]
  close $channel
  puts "scan: chain $number, [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
}

# UNUSED TIES
foreach net [lsort -unique $tie_nets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  error "scan: $open_inputs scan inputs left open"
}
foreach inst $spare_flops {
  set net [[$inst findITerm SI] getNet]
  set group [regsub {_[a-z0-9]+$} [$inst getName] {}]
  if {$net eq "NULL" || ![string match ${group}_logic_* [$net getName]]} {
    error "scan: spare flop [$inst getName] is not on its own tie"
  }
}
puts "scan: [llength $spare_flops] spare flops left off the chains"
puts "scan: 18 chains stitched"
write_stage 7_stitch
