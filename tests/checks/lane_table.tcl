source tests/checks/common.tcl
set check "lane capture check"
set budget 60.0
set corners {SS FF}
set columns {lane pin edge corner flop setup_slack_ps hold_slack_ps pin_to_d_min_ps pin_to_d_max_ps pin_to_ck_ps
  difference_min_ps difference_max_ps result}

# TABLE
# The corner sessions write one CSV each; this session joins them into the hand-off table.
if {![info exists ::env(CHECK_CORNER)]} {
  set database [check_database]
  if {![file exists $database]} {
    stop $check database "no database $database"
  }
  set ::env(CHECK_DATABASE) $database
  note "database [database_note $database]"
  set rows {}
  foreach corner $corners {
    file delete $check_dir/lane_table_$corner.csv
    run_corner [info script] $corner $check_dir/lane_table_$corner.log
    if {![file exists $check_dir/lane_table_$corner.csv]} {
      item table_$corner 0 "no rows from the $corner session"
      continue
    }
    set input [open $check_dir/lane_table_$corner.csv]
    set lines [lrange [split [string trim [read $input]] \n] 1 end]
    close $input
    item table_$corner [expr {[llength $lines] == 12}] "[llength $lines] capture flops of 12 (two lanes, three pins, two edges)"
    foreach line $lines {
      lappend rows [split $line ,]
    }
  }
  set rows [lsort -dictionary -index 0 [lsort -dictionary -index 1 [lsort -index 2 -decreasing [lsort -index 3 -decreasing $rows]]]]

  set output [open $check_dir/lane_table.csv w]
  puts $output [join $columns ,]
  foreach row $rows {
    puts $output [join $row ,]
  }
  close $output

  set output [open $check_dir/lane_table.rst w]
  puts $output "Lane capture table\n==================\n"
  set parasitics {}
  foreach corner $corners {
    set log [open $check_dir/lane_table_$corner.log]
    regexp -line {^NOTE \S+ parasitics: (.*)$} [read $log] -> parasitics
    close $log
  }
  puts $output "Measured in functional mode on $database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}],"
  puts $output "with parasitics $parasitics."
  puts $output "Slack includes the SDC's derates and uncertainty. The delays are taken without OCV derates. The difference is"
  puts $output "pin-to-D less pin-to-CK, from the early and late arrivals, and its budget is +/-[format %.0f $budget] ps.\n"
  puts $output ".. list-table::\n   :header-rows: 1\n"
  set headings {Lane Pin Edge Corner Flop "Setup slack (ps)" "Hold slack (ps)" "Pin to D (ps)" "Pin to CK (ps)"
    "Difference (ps)" Result}
  puts $output "   * - [join $headings "\n     - "]"
  foreach row $rows {
    lassign $row lane pin edge corner flop setup hold d_min d_max ck difference_min difference_max result
    set cells [list $lane "``$pin``" $edge $corner "``$flop``" $setup $hold "$d_min to $d_max" $ck \
      "$difference_min to $difference_max" $result]
    puts $output "   * - [join $cells "\n     - "]"
  }
  close $output
  note "table in $check_dir/lane_table.rst and $check_dir/lane_table.csv"

  # MARGIN
  # Every row keeps at least lane_margin (25 ps unless a bounds file sets it) to the budget at both corners, so that
  # the chip's lane routes have room.
  set smallest 1e9
  set worst_row ""
  foreach row $rows {
    lassign $row lane pin edge corner flop setup hold d_min d_max ck difference_min difference_max
    if {![string is double -strict $difference_min] || ![string is double -strict $difference_max]} {
      set margin -1e9
    } else {
      set margin [expr {$budget - max(abs($difference_min), abs($difference_max))}]
    }
    if {$margin < $smallest} {
      set smallest $margin
      set worst_row "$pin $edge $corner"
    }
  }
  item margin [expr {[llength $rows] == 24 && $smallest >= $lane_margin}] [format \
    "smallest margin to the budget %.1f ps (%s), at least %g; %d rows" $smallest $worst_row $lane_margin [llength $rows]]
  finish $check
}

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
note "$corner parasitics: [load_timing $database $corner]"

# CAPTURE FLOPS
# A capture flop's D is reached from a lane pin through buffers only. Any other load on that tree is reported.
proc trace_pin {port} {
  set captures {}
  set others {}
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} [list "no net on $port"]]
  }
  set nets [list [get_nets [[$bterm getNet] getName]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[regexp {^(SDF|DFF)([HL])} $master -> kind polarity] && [get_property $load lib_pin_name] eq "D"} {
        lappend captures [list $cell [expr {$polarity eq "H" ? "rise" : "fall"}]]
      } else {
        lappend others [get_full_name $load]
      }
    }
  }
  return [list $captures $others]
}

set flops {}
foreach lane {0 1} {
  foreach port [list rx_data${lane}\[0\] rx_data${lane}\[1\] rx_frame$lane] {
    lassign [trace_pin $port] captures others
    set edges [lsort [lmap capture $captures {lindex $capture 1}]]
    item capture_${port}_$corner [expr {$edges eq {fall rise} && [llength $others] == 0}] \
      "capture edges: $edges; other loads: [llength $others] [lrange $others 0 2]"
    foreach capture $captures {
      lappend flops [list $lane $port {*}$capture]
    }
  }
}

# SLACK
proc worst {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set slacks {}
foreach flop $flops {
  set cell [lindex $flop 2]
  set d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  lappend slacks [list [worst $d slack_max] [worst $d slack_min]]
}

# DELAYS
# Without derates. A lane pin is delayed 175 ps (early) and 825 ps (late) after each clock edge, so the early and
# late arrivals at D, less those at the pin, are the shortest and longest data delays.
unset_timing_derate
set table [open $check_dir/lane_table_$corner.csv.part w]
puts $table [join $columns ,]
foreach flop $flops slack $slacks {
  lassign $flop lane port cell edge
  lassign $slack setup hold
  set d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set ck [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set d_min 1e9
  set d_max -1e9
  foreach transition {rise fall} {
    set d_min [expr {min($d_min, [get_property $d arrival_min_$transition] - [port_arrival $port arrival_min_$transition])}]
    set d_max [expr {max($d_max, [get_property $d arrival_max_$transition] - [port_arrival $port arrival_max_$transition])}]
  }
  set ck_late [expr {[get_property $ck arrival_max_$edge] - [port_arrival rx_clk$lane arrival_max_$edge]}]
  set ck_early [expr {[get_property $ck arrival_min_$edge] - [port_arrival rx_clk$lane arrival_min_$edge]}]
  set difference_min [expr {$d_min - $ck_late}]
  set difference_max [expr {$d_max - $ck_early}]
  set measured [expr {$setup ne "" && $hold ne "" && $d_min >= 0 && $d_max < 1000 && $ck_early >= 0 && $ck_late < 1000}]
  set within [expr {$measured && $difference_min >= -$budget && $difference_max <= $budget}]
  set name [get_full_name $cell]
  set row [list $lane $port $edge $corner $name {*}[lmap value [list $setup $hold $d_min $d_max $ck_late \
    $difference_min $difference_max] {expr {$value eq "" ? "none" : [format %.1f $value]}}] \
    [expr {$within ? "within" : ($measured ? "outside" : "not measured")}]]
  puts $table [join $row ,]
  item lane${lane}_${port}_${edge}_$corner $within [format "%s: setup %s, hold %s, pin to D %.1f to %.1f, pin to CK %.1f, difference %.1f to %.1f ps (budget +/-%.0f)" \
    $name [lindex $row 5] [lindex $row 6] $d_min $d_max $ck_late $difference_min $difference_max $budget]
}
close $table
file rename -force $check_dir/lane_table_$corner.csv.part $check_dir/lane_table_$corner.csv
finish "$check $corner"
