source tests/checks/common.tcl
set check "shift capture check"

set database [check_database]
if {![file exists $database]} {
  stop $check database "no database $database"
}
note "database [database_note $database]"
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
if {[info exists ::env(CHECK_CASE)]} {
  note "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# SCAN FLOP FUNCTION
# Each scan master's next state is read from the slow corner's Liberty and evaluated for every D and SI with SE at 1.
# It must follow SI alone, so that nothing at D is captured while scan_enable is high.
proc liberty_next_state {master} {
  foreach file [corner_liberty SS] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set body [string range $text $start $end]
    if {[regexp {ff \((\w+),\s*(\w+)\)\s*\{[^\}]*next_state\s*:\s*"([^"]+)"} $body -> state inverse expression] &&
        [regexp {pin \((Q|QN)\)\s*\{[^\}]*\mfunction\s*:\s*"([^"]+)"} $body -> output function]} {
      return [list $state $expression $output $function]
    }
    return {}
  }
  return {}
}

proc evaluate {expression values} {
  set tcl_expression [string map {* && + || ! !} $expression]
  dict for {name value} $values {
    set tcl_expression [regsub -all "\\m$name\\M" $tcl_expression $value]
  }
  return [expr "($tcl_expression) ? 1 : 0"]
}

# Spare flops have SE on their group's tie-low and are never shifted (doc/plan.rst, Spare cells).
set masters {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match SDF* $master]
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
    dict set masters $master 1
  }
}
note "$spare_flops spare flops left out"
set wrong {}
foreach master [dict keys $masters] {
  set function [liberty_next_state $master]
  if {![llength $function]} {
    lappend wrong "$master (no ff group or output function found)"
    continue
  }
  lassign $function state expression output output_function
  set follows_si 1
  set inverted ""
  foreach d {0 1} {
    foreach si {0 1} {
      set next [evaluate $expression [dict create D $d SE 1 SI $si]]
      set value [expr {$output_function eq $state ? $next : ($output_function eq "!$state" ? !$next : -1)}]
      if {$value < 0} {
        set follows_si 0
        continue
      }
      if {$inverted eq ""} {
        set inverted [expr {$value != $si}]
      }
      if {$value != ($inverted ? !$si : $si)} {
        set follows_si 0
      }
    }
  }
  if {!$follows_si} {
    lappend wrong "$master ($state = $expression, $output = $output_function)"
  }
}
item scan_function [expr {[dict size $masters] > 0 && [llength $wrong] == 0}] \
  "[dict size $masters] scan masters; next state depends on D with SE = 1: [llength $wrong] [lrange $wrong 0 2]"

# SCAN ENABLE
# Every scan flop's SE pin must be reached from the scan_enable port through buffers alone.
proc enable_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list undriven $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [list [[$driver getInst] getName] $inversions]
    }
  }
  return [list unconnected $inversions]
}

set off_enable {}
foreach inst $scan_flops {
  lassign [enable_source [$inst findITerm SE]] source inversions
  if {$source ne "scan_enable" || $inversions % 2} {
    lappend off_enable "[$inst getName] from $source"
  }
}
item scan_enable [expr {[llength $scan_flops] > 0 && [llength $off_enable] == 0}] \
  "[llength $scan_flops] scan flops; SE not driven by scan_enable through buffers: [llength $off_enable] [lrange $off_enable 0 2]"
finish $check
