source flow/config.tcl
# CHECK_DIR moves the outputs, as the bad-input cases do. Extracted parasitics go with them, so that runs on two
# databases never share a SPEF.
set check_dir build/checks
if {[info exists ::env(CHECK_DIR)]} {
  set check_dir $::env(CHECK_DIR)
}
set parasitics_dir $check_dir/parasitics
file mkdir $check_dir
set failures 0

proc item {name ok detail} {
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc note {text} {
  puts "NOTE $text"
}

proc finish {check} {
  puts "$check: $::failures failing items"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

proc stop {check name detail} {
  item $name 0 $detail
  finish $check
}

# BOUNDS
# Clock tree bounds are per corner, on the rising edge. CHECK_BOUNDS names a Tcl file that overrides them for one
# database. The file may set these variables only, so that a misspelt name cannot leave a default in force.
array set insertion_limit {SS 350.0 TT 350.0 FF 350.0}
array set skew_limit {SS 80.0 TT 80.0 FF 80.0}
set lane_margin 25.0
set distortion_limit 10.0
set mean_insertion_limit 345.0
set bounds_source "the defaults"

if {[info exists ::env(CHECK_BOUNDS)]} {
  set bounds_source $::env(CHECK_BOUNDS)
  set bounds_errors {}
  set message ""
  set globals [concat [info globals] globals]
  if {![file isfile $bounds_source]} {
    lappend bounds_errors "no bounds file '$bounds_source'"
  } elseif {[catch {source $bounds_source} message]} {
    lappend bounds_errors "$bounds_source: $message"
  }
  foreach name [info globals] {
    if {$name ni $globals} {
      lappend bounds_errors "$bounds_source sets $name, which no check reads"
    }
  }
  if {[catch {
    foreach corner {SS TT FF} {
      foreach value [list $insertion_limit($corner) $skew_limit($corner) $lane_margin $distortion_limit \
          $mean_insertion_limit] {
        if {![string is double -strict $value]} {
          error "$bounds_source sets a bound to '$value'"
        }
      }
    }
    if {[array size insertion_limit] != 3 || [array size skew_limit] != 3} {
      error "$bounds_source adds a corner other than SS, TT and FF"
    }
  } message]} {
    lappend bounds_errors $message
  }
  if {[llength $bounds_errors]} {
    puts [format "%-4s %-30s %s" FAIL bounds [join $bounds_errors "; "]]
    puts "bounds: 1 failing items"
    exit 1
  }
}
if {![info exists ::env(CHECK_CORNER)]} {
  puts "NOTE bounds from $bounds_source"
}

# DATABASE
# CHECK_DATABASE names the database; without it the final database is read, or else the latest numbered stage.
proc check_database {} {
  global build_dir
  if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
    return $::env(CHECK_DATABASE)
  }
  if {[file exists $build_dir/6_final.odb]} {
    return $build_dir/6_final.odb
  }
  set stages {}
  foreach odb [glob -nocomplain $build_dir/*.odb] {
    if {[regexp {^[0-9]+_} [file tail $odb]]} {
      lappend stages [file tail $odb]
    }
  }
  if {[llength $stages] == 0} {
    return $build_dir/6_final.odb
  }
  return $build_dir/[lindex [lsort -dictionary $stages] end]
}

proc database_note {database} {
  set newer {}
  foreach odb [glob -nocomplain [file dirname $database]/*.odb] {
    if {[file mtime $odb] > [file mtime $database]} {
      lappend newer [file tail $odb]
    }
  }
  set note "$database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"
  if {[llength $newer]} {
    append note ", older than [lsort $newer]"
  }
  return $note
}

# CHILD SESSIONS
# Each corner is timed in an openroad session of its own, so that no figure mixes two corners' views. The child's
# item lines are passed on, and its whole log is kept.
proc run_corner {script corner log} {
  set ::env(CHECK_CORNER) $corner
  set channel [open "|openroad -no_init -exit $script 2>@1" r]
  set output [open $log w]
  set summary 0
  set count 0
  while {[gets $channel line] >= 0} {
    puts $output $line
    if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
      puts $line
    }
    if {[regexp {: ([0-9]+) failing items$} $line -> count]} {
      set summary 1
      incr ::failures $count
    }
  }
  close $output
  set status [catch {close $channel} message]
  unset ::env(CHECK_CORNER)
  if {!$summary} {
    item session_$corner 0 "the $corner session ended without a summary (exit: $message); see $log"
  } elseif {$status && $count == 0} {
    item session_$corner 0 "the $corner session failed: $message; see $log"
  }
}

# TIMING SESSION
# Functional mode as sign-off reads it: scan_enable and test_mode held at 0, clocks propagated.
proc load_timing {database corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  set_thread_count 2
  foreach liberty [corner_liberty $corner] {
    if {![file exists $liberty]} {
      error "no Liberty file $liberty"
    }
    read_liberty $liberty
  }
  read_db $database
  if {[info exists ::env(CHECK_CASE)]} {
    note "$corner case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set ::env(FLOW_SDC) constraints/func.sdc
  read_constraints
  return [load_parasitics $database]
}

# PARASITICS
# A routed database takes the flow's SPEF beside it when that was written after it. Otherwise it is extracted once
# with the platform's rules (ASAP7 has one set for every corner) into the parasitics folder. The SPEF is reused only
# while its stamp names the same database, time and case, because a case extracts its edited netlist. An unrouted
# database gets placement estimates.
proc load_parasitics {database} {
  global platform_dir parasitics_dir
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    estimate_parasitics -placement
    return "estimated from placement (no routing)"
  }
  set spef [file rootname $database].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    file mkdir $parasitics_dir
    set spef $parasitics_dir/[file rootname [file tail $database]].spef
    set stamp [list [file normalize $database] [file mtime $database]]
    if {[info exists ::env(CHECK_CASE)]} {
      lappend stamp [file normalize $::env(CHECK_CASE)]
    }
    set stamp_file $spef.source
    set kept ""
    if {[file exists $spef] && [file exists $stamp_file]} {
      set input [open $stamp_file]
      set kept [string trim [read $input]]
      close $input
    }
    if {$kept ne $stamp} {
      file delete $stamp_file
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef.[pid]
      file rename -force $spef.[pid] $spef
      set output [open $stamp_file w]
      puts $output $stamp
      close $output
    }
  }
  read_spef $spef
  return "extracted, $spef"
}

# Delays from a pin count from the pin's own arrival, so they include the load-dependent delay of the SDC's driving
# cell as the timer adds it, and every wire inside the block.
proc port_arrival {port property} {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL"} {
    error "no pin $port"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no arrival at the pin $port"
  }
  return $value
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}
