source tests/checks/common.tcl
set check "hand-off constraints check"
set modes {func shift}
set tolerance 1.0

# MODES
# Each mode is read in a fresh OpenSTA session of its own. Every warning or error that the session prints between
# reading the constraints and the end of its checks is a failure, so an unmatched object or an unconstrained
# endpoint cannot pass unseen.
if {![info exists ::env(VIEW_CHECK_MODE)]} {
  lassign $argv view_dir report
  foreach {name path} [list views $view_dir "sign-off report" $report] {
    if {$path eq "" || ![file exists $path]} {
      stop $check inputs "no $name '$path'"
    }
  }
  set ::env(VIEW_DIR) $view_dir
  set ::env(SIGNOFF_REPORT) $report
  note "views $view_dir, sign-off figures from $report"
  if {[info exists ::env(CHECK_CASE)]} {
    note "case $::env(CHECK_CASE)"
  }
  foreach mode $modes {
    set ::env(VIEW_CHECK_MODE) $mode
    set log $check_dir/views_sdc_$mode.log
    set status [catch {exec sta -no_init -exit [info script] >& $log} message]
    set channel [open $log]
    set output [read $channel]
    close $channel
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
        puts $line
      }
    }
    if {![regexp -line {^NOTE constraints read$} $output] || ![regexp -line {: ([0-9]+) failing items$} $output -> count]} {
      item session_$mode 0 "the $mode session ended early (exit: $message); see $log"
      continue
    }
    incr failures $count
    set after [string range $output [string first "NOTE reading constraints" $output] end]
    set messages [regexp -all -line -inline {^(?:Warning|Error).*$} $after]
    # The spare flops' clock pins are on ties (doc/plan.rst, Spare cells); that count of unclocked pins, and no
    # other, is expected.
    if {[regexp -line {^NOTE spare flops ([0-9]+)$} $output -> spares]} {
      set messages [lsearch -all -inline -not -exact $messages \
        "Warning: There are $spares unclocked register/latch pins."]
    }
    item messages_$mode [expr {[llength $messages] == 0}] \
      "warnings and errors from reading the constraints on: [llength $messages] [lrange $messages 0 2]"
    if {$status && $count == 0} {
      item session_$mode 0 "the $mode session failed: $message; see $log"
    }
  }
  finish $check
}

# SESSION
set mode $::env(VIEW_CHECK_MODE)
set view_dir $::env(VIEW_DIR)
# Warning 1212 is the kit's timing groups on output pins, which OpenSTA ignores.
suppress_msg 1212
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_verilog $view_dir/kermesite_pc.v
link_design kermesite_pc
puts "NOTE spare flops [llength [get_cells -quiet -filter {ref_name =~ SDF*} spare_*]]"
read_spef $view_dir/kermesite_pc.spef

set channel [open $view_dir/kermesite_pc_$mode.sdc]
set constraints [read $channel]
close $channel
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set sdc $check_dir/views_sdc_$mode.sdc
set channel [open $sdc w]
puts $channel $constraints
close $channel

note "reading constraints"
read_sdc $sdc
note "constraints read"
# The resets are bounded by set_max_delay alone and have no input delay, and scan_clk is unused in functional mode,
# so missing input delays are not looked for.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# SLACK AT SS
# The sign-off report gives each mode's worst slack at SS in ns.
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
foreach {side kind} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![regexp "\"${kind}_slack_${mode}_SS_ns\": (\[-0-9.eE+\]+)" $report -> reference]} {
    item ${kind}_$mode 0 "no ${kind}_slack_${mode}_SS_ns in the sign-off report"
    continue
  }
  set reference [expr {$reference * 1000.0}]
  item ${kind}_$mode [expr {abs($slack - $reference) <= $tolerance}] \
    [format "worst %s slack %.2f ps, sign-off %.2f ps (tolerance %.1f)" $kind $slack $reference $tolerance]
}
finish "$check $mode"
