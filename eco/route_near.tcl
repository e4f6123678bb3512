# DETAILED ROUTE NEAR NEW CELLS
# The router can find a pin without an access point next to a new cell (DRT-1231), even on a net that the stage did
# not touch. The nets of every cell within 2 um of a new cell in its row then lose their wires too, and the route is
# run once more. Nets of ports keep theirs, since routing a port's net again stopped the router. If the router stops
# again, every signal net loses its wires and is routed again on its guides, as the flow's own ECO stage does.
proc route_again_near {new_cells report} {
  set block [ord::get_db_block]
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
    return
  }
  puts "eco: detailed route stopped ($message), the nets near new cells are routed again"
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
  set margin 2000
  set again [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry other xmin xmax
      if {$xmax < [$box xMin] - $margin || $xmin > [$box xMax] + $margin} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getBTerms]]} continue
        dict set again [$net getName] 1
      }
    }
  }
  global_route -start_incremental
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $again] nets near new cells routed again"
  global_route -end_incremental
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
    return
  }
  puts "eco: detailed route stopped again ($message), every signal net is routed again"
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco: $count nets routed again"
  detailed_route -output_drc $report -verbose 1
}
