source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $thread_count

# SESSION
# VIEW_MODE writes that mode's constraints at SS, VIEW_CORNER that corner's timing view. Each corner gets a session
# of its own, because with several corners loaded the fast view takes the slow clock-to-output.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set corner SS
} else {
  set mode ""
  set corner $::env(VIEW_CORNER)
}
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# CONSTRAINTS
# The mode is read as sign-off reads it, with the tree built, and written back with every value resolved: the port
# budgets' reference pins, the case analysis of the mode and the object lists of the exceptions. The integrator's
# session then needs neither the flow's variables nor the sign-off command's helper file.

# OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1, which leaves every gated register of
# shift mode unclocked in a plain OpenSTA session. The shift constraints therefore hold SE at 1 on the scan flops
# alone and leave the gates' SE free. The gates' enable checks are disabled instead, since their Liberty applies
# them only with SE at 0, so every gate is open through shift as before. scan_enable then takes the tester's budget
# of the other scan ports, only so that the gates' SE pins count as constrained; no check is left behind them.
set gate_case {
# Spare flops keep SE on their group's tie-low and are left out.
set shift_enables {}
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  if {[string match spare_* [get_full_name $cell]]} continue
  lappend shift_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
}
set_case_analysis 1 $shift_enables
set_disable_timing -from CLK -to SE [get_cells -filter "ref_name =~ ICG*" *]
set_disable_timing -from CLK -to ENA [get_cells -filter "ref_name =~ ICG*" *]
}
set gate_budget {
set_input_delay {*}$outside -max 2000 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
}
if {$mode ne ""} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set channel [open constraints/$mode.sdc]
  set constraints [read $channel]
  close $channel
  if {$mode eq "shift"} {
    if {![regsub -line {^set_case_analysis 1 \[get_ports scan_enable\]$} $constraints [string trim $gate_case] \
        constraints]} {
      error "views: no case analysis on scan_enable in constraints/shift.sdc"
    }
    append constraints $gate_budget
  }
  set mode_sdc $build_dir/logs/views_$mode.sdc
  set channel [open $mode_sdc w]
  puts $channel $constraints
  close $channel
  read_sdc $mode_sdc
  write_sdc -no_timestamp -digits 4 $view_dir/kermesite_pc_$mode.sdc
  puts "views: $mode constraints written to $view_dir/kermesite_pc_$mode.sdc"
}

# NETLIST AND ABSTRACT
# write_abstract_lef obstructs every layer that holds a shape, M8 and M9 and the threshold implants too. The
# abstract keeps the obstructions of M1 to M7 only, and the supply straps of M8 and M9 become the VDD and VSS pins.
proc supply_port {net_name} {
  set lines {}
  foreach layer {M8 M9} {
    lappend lines "      LAYER $layer ;"
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / 1000.0}] \
          [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }
  return [join $lines \n]
}

if {$mode eq "func"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/kermesite_pc.v

  write_abstract_lef -bloat_occupied_layers $view_dir/kermesite_pc.lef.raw
  set channel [open $view_dir/kermesite_pc.lef.raw]
  set abstract [read $channel]
  close $channel
  foreach net_name {VDD VSS} {
    set pattern "(  PIN $net_name\n.*?    PORT\n).*?(    END\n  END $net_name\n)"
    if {![regsub $pattern $abstract "\\1[supply_port $net_name]\n\\2" abstract]} {
      error "views: no supply pin $net_name in the abstract"
    }
  }
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> obstructions]} {
    error "views: no obstructions in the abstract"
  }
  set kept {}
  foreach {-> layer rectangles} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT [^\n]*\n?)+)} $obstructions] {
    if {$layer in {M1 M2 M3 M4 M5 M6 M7}} {
      append kept "    LAYER $layer ;\n[string trimright $rectangles \n]\n"
    }
  }
  set abstract [string map [list $obstructions [string trimright $kept \n]] $abstract]
  set channel [open $view_dir/kermesite_pc.lef w]
  puts -nonewline $channel $abstract
  close $channel
  file delete $view_dir/kermesite_pc.lef.raw
  puts "views: netlist and abstract written to $view_dir"
}

# TIMING VIEW
# The view is made from the functional hand-off constraints without port drivers and loads. write_timing_model
# counts a clock port's driving cell into every arc, and the integrator's netlist supplies the real ones.
if {$mode eq ""} {
  set channel [open $view_dir/kermesite_pc_func.sdc]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^set_(driving_cell|load) .*$} $constraints {} constraints
  set model_sdc $build_dir/logs/views_model_$corner.sdc
  set channel [open $model_sdc w]
  puts $channel $constraints
  close $channel
  read_sdc $model_sdc
  write_timing_model -library_name kermesite_pc_$corner -cell_name kermesite_pc $view_dir/kermesite_pc_$corner.lib
  puts "views: $corner timing view written to $view_dir/kermesite_pc_$corner.lib"
}
