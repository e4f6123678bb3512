source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/7_global.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# A name in the SDC that matches nothing is an error here, not a warning.
set unmatched 0
rename get_ports get_ports_unchecked
proc get_ports {args} {
  set found [get_ports_unchecked {*}$args]
  if {[llength $found] == 0} {
    incr ::unmatched
    puts "ci: get_ports $args matches nothing"
  }
  return $found
}
foreach command {get_clocks get_lib_cells get_pins get_cells get_nets} {
  rename $command ${command}_unchecked
  proc $command {args} [format {
    set found [%s_unchecked {*}$args]
    if {[llength $found] == 0} {
      incr ::unmatched
      puts "ci: %s $args matches nothing"
    }
    return $found
  } $command $command]
}
read_constraints
foreach command {get_ports get_clocks get_lib_cells get_pins get_cells get_nets} {
  rename $command {}
  rename ${command}_unchecked $command
}
if {$unmatched} {
  lappend failures "$unmatched SDC queries match nothing"
}

# UNCONSTRAINED ENDPOINTS
# scan_enable is left free in the flow, so the scan enables of flops and clock gates are the one expected kind of
# unconstrained endpoint, with scan inputs that are still open before the chains are stitched. The spare flops and
# spare clock gates have their clock pins on a tie, so check_setup lists them as unclocked. They are known by name,
# and any other unclocked register fails.
estimate_parasitics -placement
set check_file $build_dir/reports/ci_check_setup.txt
sta::redirect_file_begin $check_file
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $check_file r]
set check_lines [split [read $channel] \n]
close $channel
set scan_pins 0
set spare_pins 0
set problems {}
set section ""
foreach line $check_lines {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*unclocked*" $section] || [string match "*unconstrained endpoints*" $section]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set cell [get_cells -of_objects $pin]
      if {[string match spare_* [get_name $cell]] && [regexp {^(SDF|ICG)} [get_property $cell ref_name]]} {
        incr spare_pins
        continue
      }
    }
  }
  if {[string match "*unconstrained endpoints*" $section]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set port [get_property $pin lib_pin_name]
      if {([string match SDF* $master] && $port eq "SE") || ([string match ICG* $master] && $port eq "SE") ||
          ([string match SDF* $master] && $port eq "SI" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL")} {
        incr scan_pins
        continue
      }
    }
  }
  lappend problems "$section: $name"
}
puts "ci: $scan_pins scan enable and open scan input pins left untimed in the flow"
puts "ci: $spare_pins pins of spare flops and spare clock gates unclocked"
foreach problem [lrange $problems 0 19] {
  puts "ci: $problem"
}
if {[llength $problems]} {
  lappend failures "check_setup: [llength $problems] problems (see $check_file)"
}

# MACROS
# Every macro is fixed, inside the core, on the manufacturing grid and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# SUPPLIES
# Cells are not on their rows before detailed placement, so the grid is checked as a floorplan and every cell's
# supply pins by their nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins on no net"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  error "ci: [llength $failures] failures"
}
puts "ci: PASS"
