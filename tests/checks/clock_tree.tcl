source tests/checks/common.tcl
set check "clock tree check"

# CORNERS
if {![info exists ::env(CHECK_CORNER)]} {
  set database [check_database]
  if {![file exists $database]} {
    stop $check database "no database $database"
  }
  set ::env(CHECK_DATABASE) $database
  note "database [database_note $database]"
  foreach corner {SS TT FF} {
    run_corner [info script] $corner $check_dir/clock_tree_$corner.log
  }
  finish $check
}

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
note "$corner parasitics: [load_timing $database $corner]"

# TREE
set tree_cells 0
foreach cell [get_cells *] {
  if {![regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {"clk_core" in [clock_names $pin]} {
      incr tree_cells
    }
  }
}
item tree_$corner [expr {$tree_cells > 0}] "$tree_cells buffers and inverters on the clk_core network"

# SINKS
# Latency is an edge's arrival at a sink less the same edge's arrival at the clk_core pin, so the source latency
# drops out, and the SDC's OCV derates are removed. The largest late arrival gives the insertion delay, and skew is
# that less the smallest early arrival. The tree inverts an even number of times, so every latency must lie within
# half a period. One outside it means an edge came through an odd number of inversions or not at all, and the sink
# counts as not measured.
unset_timing_derate
set edges {rise fall}
foreach edge $edges {
  set source_late($edge) [port_arrival clk_core arrival_max_$edge]
  set source_early($edge) [port_arrival clk_core arrival_min_$edge]
}
set half_period 500
set sinks {}
set unmeasured {}
set other_flops 0
set unclocked_flops 0
set sram_misses {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    set kind flop
    set clock_pins {CLK}
  } elseif {[regexp {^fake(ram|regfile)} $master]} {
    set kind sram
    set clock_pins {clk wclk rclk}
  } else {
    continue
  }
  set found 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni $clock_pins} continue
    incr found
    if {"clk_core" ni [clock_names $pin]} {
      if {$kind eq "sram"} {
        lappend sram_misses [get_full_name $pin]
      } elseif {[llength [clock_names $pin]]} {
        incr other_flops
      } else {
        incr unclocked_flops
      }
      continue
    }
    set latencies {}
    foreach edge $edges {
      lappend latencies [expr {[get_property $pin arrival_max_$edge] - $source_late($edge)}] \
        [expr {[get_property $pin arrival_min_$edge] - $source_early($edge)}]
    }
    set measured 1
    foreach latency $latencies {
      if {!($latency >= 0 && $latency < $half_period)} {
        set measured 0
      }
    }
    if {!$measured} {
      lappend unmeasured [get_full_name $pin]
      continue
    }
    lappend sinks [list [get_full_name $pin] $kind {*}$latencies]
  }
  if {$found == 0 && $kind eq "sram"} {
    lappend sram_misses "[get_full_name $cell] (no clock pin)"
  }
}
set flop_count [llength [lsearch -all -index 1 $sinks flop]]
set sram_count [llength [lsearch -all -index 1 $sinks sram]]
item sinks_$corner [expr {$flop_count > 0 && $sram_count > 0 && [llength $sram_misses] == 0 && [llength $unmeasured] == 0}] \
  "$flop_count flop and $sram_count SRAM clock pins on clk_core, $other_flops flops on other clocks and $unclocked_flops on none; SRAM clock pins off clk_core: [llength $sram_misses] [lrange $sram_misses 0 2]; latency outside 0 to $half_period ps: [llength $unmeasured] [lrange $unmeasured 0 2]"
if {[llength $sinks] == 0} {
  finish $check
}

set table [open $check_dir/clock_tree_$corner.csv w]
puts $table "pin,kind,rise_late_ps,rise_early_ps,fall_late_ps,fall_early_ps"
foreach sink $sinks {
  puts $table [join [list {*}[lrange $sink 0 1] {*}[lmap latency [lrange $sink 2 end] {format %.1f $latency}]] ,]
}
close $table

# FIGURES
# Every clk_core sink (flops and SRAM clock pins) captures on the rising edge, so the skew bound applies to it. The
# falling edge is held to the same insertion bound, because the clock gates' latches open on it, and its skew is
# printed without a bound.
proc extreme {sinks index order} {
  return [lindex [lsort -real -$order -index $index $sinks] 0]
}
foreach edge {rising falling} late_index {2 4} suffix {"" _fall} {
  set early_index [expr {$late_index + 1}]
  set latest [extreme $sinks $late_index decreasing]
  set earliest [extreme $sinks $early_index increasing]
  set insertion [lindex $latest $late_index]
  set skew [expr {$insertion - [lindex $earliest $early_index]}]
  set insertion_of($edge) $insertion
  set ranges {}
  foreach kind {flop sram} {
    set group [lmap index [lsearch -all -index 1 $sinks $kind] {lindex $sinks $index}]
    lappend ranges [format "%ss %.1f to %.1f" $kind [lindex [extreme $group $early_index increasing] $early_index] \
      [lindex [extreme $group $late_index decreasing] $late_index]]
  }
  set basis "$edge edge, not derated"
  set insertion_text [format "%.1f ps %s, at %s" $insertion $basis [lindex $latest 0]]
  set skew_text [format "%.1f ps %s, from %.1f at %s to %.1f at %s" $skew $basis \
    [lindex $earliest $early_index] [lindex $earliest 0] $insertion [lindex $latest 0]]
  item insertion${suffix}_$corner [expr {$insertion <= $insertion_limit($corner)}] \
    [format "%s (limit %g); %s ps" $insertion_text $insertion_limit($corner) [join $ranges ", "]]
  if {$edge eq "rising"} {
    item skew_$corner [expr {$skew <= $skew_limit($corner)}] [format "%s (limit %g)" $skew_text $skew_limit($corner)]
  } else {
    note "skew_fall_$corner $skew_text"
  }
}

# DUTY CYCLE
# Distortion is the falling edge's late latency less the rising edge's at the same sink.
set distortions {}
foreach sink $sinks {
  lappend distortions [list [expr {[lindex $sink 4] - [lindex $sink 2]}] [lindex $sink 0]]
}
set distortions [lsort -real -index 0 $distortions]
set total 0.0
foreach entry $distortions {
  set total [expr {$total + [lindex $entry 0]}]
}
set worst [expr {max(abs([lindex $distortions 0 0]), abs([lindex $distortions end 0]))}]
item distortion_$corner [expr {$worst <= $distortion_limit}] [format \
  "%.1f ps at worst (limit %g); %.1f ps between the insertion delays; %.1f at %s to %.1f at %s, mean %.1f" $worst \
  $distortion_limit [expr {$insertion_of(falling) - $insertion_of(rising)}] {*}[lindex $distortions 0] \
  {*}[lindex $distortions end] [expr {$total / [llength $distortions]}]]

# MEAN INSERTION
# Both edges stay within the insertion bound only if their mean leaves room for the distortion, so the slow corner
# holds the mean to a bound of its own.
if {$corner eq "SS"} {
  set mean [expr {($insertion_of(rising) + $insertion_of(falling)) / 2}]
  item mean_insertion_SS [expr {$mean <= $mean_insertion_limit}] \
    [format "%.1f ps, mean of the two edges' insertion delays (limit %g)" $mean $mean_insertion_limit]
}
finish "$check $corner"
