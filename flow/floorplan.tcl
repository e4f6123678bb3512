source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/2_scan.odb
set block [ord::get_db_block]

# CORE SIZE
# Utilization counts standard cells and macros over the core, on the netlist with its scan flops and before any
# repair, as the sign-off placement check counts it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Release 1.0's core is kept while the netlist fills it within the bounds of the starting utilization check, so
# that its macro places, pins, channels and grid stay. Outside them the core is sized again.
set core_width 195.696
set core_height 391.500
set kept_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$kept_utilization < 0.515 || $kept_utilization > 0.525} {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set site_width 0.054
  set rail_pitch 0.54
  set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $aspect_ratio / $rail_pitch) * $rail_pitch}]
  puts "floorplan: release 1.0's core would be [format %.1f [expr {100 * $kept_utilization}]]% full, sized again"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%)" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# DIE AND ROWS
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $placement_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_stage 3_floorplan
