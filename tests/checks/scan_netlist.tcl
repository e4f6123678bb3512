source tests/checks/common.tcl
set check "scan netlist"
set scan_dir $check_dir/scan
set chain_dir $build_dir/reports/scan_chains
file mkdir $scan_dir

set database [check_database]
if {![file exists $database]} {
  stop $check database "no database $database"
}
note "database [database_note $database]"
foreach liberty [corner_liberty TT] {
  read_liberty $liberty
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  note "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
write_verilog $scan_dir/netlist.v

# CHAIN ORDER
# The flow's order files give each chain's flops from scan_in onward. Names are compared without escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set instances [dict create]
# Spare flops stay off the chains by design (doc/plan.rst, Spare cells), so they are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
note "$spare_flops spare flops left out of the chain count"

set files [lsort [glob -nocomplain $chain_dir/chain_*.txt]]
if {[llength $files] != 18} {
  stop $check chain_files "[llength $files] chain order files in $chain_dir, 18 expected"
}

# LINKS
# From a net, search through buffers, inverters and delay cells for one pin; the result is the number of inverting
# stages on the way, or -1 when the pin is not reached.
proc link_inversions {net target} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {$bterm eq $target} {
        return $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $target} {
        return $inversions
      }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set step [expr {[string match INV* $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return -1
}

proc flop_output {inst} {
  set output [$inst findITerm QN]
  if {$output ne "NULL"} {
    return [list $output 1]
  }
  return [list [$inst findITerm Q] 0]
}

set summary [open $scan_dir/chains.txt w]
set on_chains 0
foreach file $files {
  regexp {chain_([0-9]+)\.txt$} $file -> number
  set number [scan $number %d]
  set input [open $file]
  set flops {}
  set unknown {}
  foreach line [split [read $input] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set name [plain [lindex $line 1]]
    if {![dict exists $instances $name]} {
      lappend unknown $name
      continue
    }
    lappend flops [dict get $instances $name]
  }
  close $input
  incr on_chains [llength $flops]

  set inverted 0
  set broken {}
  set net [[$block findBTerm scan_in\[$number\]] getNet]
  set position 0
  foreach inst $flops {
    set steps [link_inversions $net [$inst findITerm SI]]
    if {$steps < 0} {
      lappend broken $position
    } else {
      incr inverted $steps
    }
    lassign [flop_output $inst] output inverting
    incr inverted $inverting
    set net [$output getNet]
    incr position
  }
  set steps [link_inversions $net [$block findBTerm scan_out\[$number\]]]
  if {$steps < 0} {
    lappend broken $position
  } else {
    incr inverted $steps
  }
  puts $summary [list $number [llength $flops] [expr {$inverted % 2}] [llength $unknown] [llength $broken] \
    [lrange $broken 0 4]]
}
close $summary
note "[llength $files] chain order files, $on_chains flops on them, $scan_flops scan flops in the database"
puts "scan_flops $scan_flops"
puts "on_chains $on_chains"
finish $check
