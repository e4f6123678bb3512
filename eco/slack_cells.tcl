source flow/config.tcl
set corners {SS TT FF}
set modes {func shift}
set output_dir build/power_report
if {[info exists ::env(POWER_REPORT_DIR)]} {
  set output_dir $::env(POWER_REPORT_DIR)
}
set database $build_dir/6_final.odb
if {[info exists ::env(SLACK_DATABASE)]} {
  set database $::env(SLACK_DATABASE)
}

# SESSIONS
# Each corner and mode is timed in an openroad session of its own, because one session with several corners
# mixes their views.
if {![info exists ::env(SLACK_CORNER)]} {
  if {![file exists $database]} {
    error "no database $database"
  }
  file mkdir $output_dir
  set ::env(SLACK_DATABASE) $database
  foreach mode $modes {
    foreach corner $corners {
      set table $output_dir/slack_${mode}_$corner.tsv
      file delete $table
      set ::env(SLACK_CORNER) $corner
      set ::env(SLACK_MODE) $mode
      if {[catch {exec openroad -no_init -exit [info script] >& $output_dir/slack_${mode}_$corner.log} message]} {
        error "the $mode $corner session failed ($message); see $output_dir/slack_${mode}_$corner.log"
      }
      if {![file exists $table]} {
        error "the $mode $corner session wrote no $table"
      }
      puts "$mode $corner: $table"
    }
  }
  exit
}

# LIBRARIES AND DATABASE
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
source $platform_dir/liberty_suppressions.tcl
set_thread_count $thread_count
foreach liberty [corner_liberty $corner] {
  if {![file exists $liberty]} {
    error "no Liberty file $liberty"
  }
  read_liberty $liberty
}
read_db $database

# CONSTRAINTS AND PARASITICS
# The routed database's own SPEF is read at every corner, since ASAP7 has one set of extraction rules.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(FLOW_SDC) constraints/$mode.sdc
read_constraints
set spef [file rootname $database].spef
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef
puts "SESSION $mode $corner $database $spef"
report_worst_slack -max -digits 1
report_tns -digits 1

# WORST SETUP SLACK PER INSTANCE
# An instance without a constrained pin is written as inf.
set table $output_dir/slack_${mode}_$corner.tsv
set output [open $table.[pid] w]
puts $output "instance\tcell\tslack_ps"
set count 0
foreach inst [sta::network_leaf_instances] {
  set worst inf
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "inf" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $output [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $worst] \t]
  incr count
}
close $output
file rename -force $table.[pid] $table
puts "INSTANCES $count"
