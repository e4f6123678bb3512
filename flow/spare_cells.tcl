source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/6_power.odb
set block [ord::get_db_block]
set database [ord::get_db]

# GROUP CONTENTS
# A group stands on two rows: the flops, the clock gate and the ties on the lower one, the logic on the upper.
# Inputs of the NAND and AOI cells go to the tie-high and every other input to the tie-low, the clock, enable, data,
# SE and SI pins of the flops and the gate included.
set lower_row {
  flop0 SDFHx1 flop1 SDFHx1 gate ICGx1 tie_low TIELOx1 tie_high TIEHIx1
}
set upper_row {
  inv1 INVx1 inv3 INVx3 buffer2 BUFx2 buffer4 BUFx4f nand2 NAND2x1 nor2 NOR2x1
  aoi21 AOI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 ao22 AO22x1
}
set high_tied {nand2 aoi21 aoi22}

proc row_width {row} {
  set width 0
  foreach {name cell} $row {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set group_height [expr {2 * $row_height}]

# FREE ROW SPANS
# tapcell has already cut the rows at the macro halos. Taps and any placement blockage are taken out as well.
proc subtract {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span left right
    if {$high <= $left || $low >= $right} {
      lappend result $span
      continue
    }
    if {$low > $left} {
      lappend result [list $left $low]
    }
    if {$high < $right} {
      lappend result [list $high $right]
    }
  }
  return $result
}

set free_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend free_spans $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
  dict set row_orient $y [$row getOrient]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach box $obstacles {
  dict for {y spans} $free_spans {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      dict set free_spans $y [subtract $spans [$box xMin] [$box xMax]]
    }
  }
}

# GROUP SLOTS
# A slot is a span free on two adjacent rows and at least one group wide, as {y left right} of the lower row.
proc find_slots {} {
  global free_spans row_height group_width
  set slots {}
  dict for {y spans} $free_spans {
    if {![dict exists $free_spans [expr {$y + $row_height}]]} continue
    foreach span $spans {
      foreach upper [dict get $free_spans [expr {$y + $row_height}]] {
        set left [expr {max([lindex $span 0], [lindex $upper 0])}]
        set right [expr {min([lindex $span 1], [lindex $upper 1])}]
        if {$right - $left >= $group_width} {
          lappend slots [list $y $left $right]
        }
      }
    }
  }
  return $slots
}

# The group nearest a point, snapped to the site grid inside its slot, as {distance x y}.
proc nearest_place {x y} {
  global slots group_width group_height site_width
  set best [list Inf 0 0]
  foreach slot $slots {
    lassign $slot slot_y left right
    set place_x [expr {min(max($x - $group_width / 2, $left), $right - $group_width)}]
    set place_x [expr {$left + ($place_x - $left) / $site_width * $site_width}]
    set distance [expr {hypot($place_x + $group_width / 2 - $x, $slot_y + $group_height / 2 - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $place_x $slot_y]
    }
  }
  return $best
}

proc take_place {x y} {
  global free_spans row_height group_width slots groups
  foreach row_y [list $y [expr {$y + $row_height}]] {
    dict set free_spans $row_y [subtract [dict get $free_spans $row_y] $x [expr {$x + $group_width}]]
  }
  set slots [find_slots]
  lappend groups [list $x $y]
}

# GRID
# One group for each 36 um tile of the core that has room for it, as near the tile's centre as the rows allow.
set slots [find_slots]
set groups {}
set pitch 36000
set core [$block getCoreArea]
for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $pitch} {
  for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $pitch} {
    set centre_x [expr {$tile_x + $pitch / 2}]
    set centre_y [expr {$tile_y + $pitch / 2}]
    lassign [nearest_place $centre_x $centre_y] distance x y
    if {abs($x + $group_width / 2 - $centre_x) <= $pitch / 2 && abs($y + $group_height / 2 - $centre_y) <= $pitch / 2} {
      take_place $x $y
    }
  }
}
set grid_groups [llength $groups]

# COVERAGE
# The standard-cell area is sampled on every row's centre line, every 20 sites and at both ends, before this stage
# took its sites. The distance from a point to a group is taken to the farthest corner of the group's outline, so
# that every cell of the group lies within it. Where a sample lies more than 30 um from every group, a group is
# added at the free place nearest the worst sample.
set limit 30000
set samples {}
foreach row [$block getRows] {
  lassign [$row getOrigin] left y
  set right [expr {$left + [$row getSiteCount] * [$row getSpacing]}]
  for {set x $left} {$x < $right} {incr x [expr {20 * $site_width}]} {
    lappend samples [list $x [expr {$y + $row_height / 2}]]
  }
  lappend samples [list $right [expr {$y + $row_height / 2}]]
}

proc worst_sample {} {
  global samples groups group_width group_height
  set worst [list 0 0 0]
  foreach sample $samples {
    lassign $sample x y
    set nearest Inf
    foreach group $groups {
      lassign $group left bottom
      set dx [expr {max(abs($x - $left), abs($x - $left - $group_width))}]
      set dy [expr {max(abs($y - $bottom), abs($y - $bottom - $group_height))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

set worst [worst_sample]
while {[lindex $worst 0] > $limit && [llength $groups] < 2 * $grid_groups} {
  lassign [nearest_place [lindex $worst 1] [lindex $worst 2]] distance x y
  take_place $x $y
  set worst [worst_sample]
}
if {[lindex $worst 0] > $limit} {
  error [format "spare: a row point at (%.2f, %.2f) is %.2f um from the nearest group" \
    [expr {[lindex $worst 1] / 1000.0}] [expr {[lindex $worst 2] / 1000.0}] [expr {[lindex $worst 0] / 1000.0}]]
}

# CELLS AND TIES
# Every spare cell is FIRM, so that placement and legalisation leave it. Only the tie nets are dont_touch, which
# keeps repair_tie_fanout from giving each spare input a tie of its own; a dont_touch instance would lose its supply
# pins, since global_connect skips it (ODB-0383). The flops' clock pins are on the tie-low, not on a clock leaf.
# A tie net must not take its cell's name, or the written netlist declares one name twice and Yosys stops.
set number 0
foreach group $groups {
  lassign $group group_x group_y
  set prefix spare_g$number
  set ties {}
  foreach level {high low} {
    dict set ties $level [odb::dbNet_create $block ${prefix}_logic_$level]
  }
  foreach row [list $lower_row $upper_row] y [list $group_y [expr {$group_y + $row_height}]] {
    set x $group_x
    foreach {name cell} $row {
      set master [$database findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$name in {tie_high tie_low} && [$iterm isOutputSignal]} {
          $iterm connect [dict get $ties [string range $name 4 end]]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties [expr {$name in $high_tied ? "high" : "low"}]]
        }
      }
      incr x [$master getWidth]
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  incr number
}
global_connect

set cell_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr cell_count
  }
}
puts [format "spare: %d groups (%d on the %d um grid, %d added), %d cells, worst row point %.2f um from a whole group" \
  [llength $groups] $grid_groups [expr {$pitch / 1000}] [expr {[llength $groups] - $grid_groups}] $cell_count \
  [expr {[lindex $worst 0] / 1000.0}]]
write_stage 6_spare
