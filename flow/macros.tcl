source [file dirname [info script]]/config.tcl
source $platform_dir/liberty_suppressions.tcl
load_stage $build_dir/3_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set row_height 84.0

# The database keeps the netlist's escaped brackets in flattened names.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_macro {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "macros: no macro named $name"
  }
  return $inst
}

proc macro_width {name} {
  return [expr {[[[find_macro $name] getMaster] getWidth] / 1000.0}]
}

proc macro_height {name} {
  return [expr {[[[find_macro $name] getMaster] getHeight] / 1000.0}]
}

# The macros' M4 pins are 24 nm tall and leave horizontally, so their centres must sit on M4 tracks (12 nm plus
# multiples of 48 nm); half a pitch off, the router finds no path out of them (DRT-0255). A macro moves by less
# than a pitch in its stacking direction, or the other way where that would leave the core.
proc place_at {name x y orientation direction} {
  global core_bottom core_top
  place_macro -macro_name [database_name $name] -location [list $x $y] -orientation $orientation -exact
  set inst [find_macro $name]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set residual [expr {($pin_y - 12) % 48}]
  if {$residual != 0} {
    set shift [expr {$direction < 0 ? -$residual : 48 - $residual}]
    set box [$inst getBBox]
    if {[$box yMin] + $shift < round($core_bottom * 1000) || [$box yMax] + $shift > round($core_top * 1000)} {
      set shift [expr {$direction < 0 ? 48 - $residual : -$residual}]
    }
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr {$location_y + $shift}]
  }
  $inst setPlacementStatus FIRM
}

# A column is a list of macros stacked from the row's channel side. Its width is its widest macro.
proc column_width {column} {
  set width 0.0
  foreach name $column {
    set width [expr {max($width, [macro_width $name])}]
  }
  return $width
}

# ROW OF FACING PAIRS
# Every macro has its pins on one vertical edge (M4). In a pair the west column is mirrored so both face the
# vertical channel between them, and pairs stand back to back, flush with the core's west and east edges. The
# channels share what the macros leave of the core width. A flipped row turns its read data (the low end of the
# pin edge) toward the channel above it, an upright row toward the channel below.
# Stacked macros stand stack_gap apart: abutted, the top read-data pin of one lay 12 nm from the M4 obstruction of
# the next (M4 spacing).
set stack_gap 0.48

proc place_column {column pin_x pin_side bottom flipped} {
  global row_height stack_gap
  set orientation [dict get {west,0 R0 west,1 MX east,0 MY east,1 R180} $pin_side,$flipped]
  set y [expr {$flipped ? $bottom + $row_height : $bottom}]
  foreach name $column {
    set width [macro_width $name]
    set height [macro_height $name]
    set x [expr {$pin_side eq "west" ? $pin_x : $pin_x - $width}]
    if {$flipped} {
      place_at $name $x [expr {$y - $height}] $orientation -1
      set y [expr {[[[find_macro $name] getBBox] yMin] / 1000.0 - $stack_gap}]
    } else {
      place_at $name $x $y $orientation 1
      set y [expr {[[[find_macro $name] getBBox] yMax] / 1000.0 + $stack_gap}]
    }
  }
}

proc place_row {pairs bottom flipped} {
  global core_left core_right
  set used 0.0
  foreach pair $pairs {
    foreach column $pair {
      set used [expr {$used + [column_width $column]}]
    }
  }
  set channel [expr {($core_right - $core_left - $used) / [llength $pairs]}]
  set x $core_left
  foreach pair $pairs {
    lassign $pair west_column east_column
    set x [expr {$x + [column_width $west_column]}]
    place_column $west_column $x east $bottom $flipped
    set x [expr {$x + $channel}]
    place_column $east_column $x west $bottom $flipped
    set x [expr {$x + [column_width $east_column]}]
  }
  return $channel
}

# ROWS
# South: segment buffers at the west beside the lane pins, the FFT delay lines in the middle, output reorder at the
# east beside the result pins. Middle and north: history at the west, replicas in the centre, spectrum at the east.
set south_pairs {
  {u_segment_buffer.u_sb0.u_macro u_segment_buffer.u_sb1.u_macro}
  {u_segment_buffer.u_sb2.u_macro u_segment_buffer.u_sb3.u_macro}
  {{u_fft_pipeline.u_dl0.u_macro u_fft_pipeline.u_dl1.u_macro}
   {u_fft_pipeline.u_dl2.u_macro u_fft_pipeline.u_dl3.u_macro u_fft_pipeline.u_dl4.u_macro}}
  {u_output_reorder.u_out0.u_macro u_output_reorder.u_out1.u_macro}
}
set middle_pairs {
  {u_interference_detector.u_hist0.u_macro u_replica_store.g_rep[0].u_rep.u_macro}
  {u_replica_store.g_rep[1].u_rep.u_macro u_replica_store.g_rep[2].u_rep.u_macro}
  {u_replica_store.g_rep[3].u_rep.u_macro u_spectrum_buffer.u_spec0.u_macro}
}
set north_pairs {
  {u_interference_detector.u_hist1.u_macro u_replica_store.g_rep[4].u_rep.u_macro}
  {u_replica_store.g_rep[5].u_rep.u_macro u_replica_store.g_rep[6].u_rep.u_macro}
  {u_replica_store.g_rep[7].u_rep.u_macro u_spectrum_buffer.u_spec1.u_macro}
}

set horizontal_channel [expr {($core_top - $core_bottom - 3 * $row_height) / 2}]
set south_channel [place_row $south_pairs $core_bottom 1]
set middle_channel [place_row $middle_pairs [expr {$core_bottom + $row_height + $horizontal_channel}] 1]
set north_channel [place_row $north_pairs [expr {$core_top - $row_height}] 0]
puts [format "macros: horizontal channels %.2f um, vertical channels %.2f (south) %.2f (middle) %.2f (north) um" \
  $horizontal_channel $south_channel $middle_channel $north_channel]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "macros: [$inst getName] was not placed by the plan"
    }
    incr placed
  }
}
puts "macros: $placed placed"

# HALOS
# Placement is blocked for macro_halo around every macro, and tapcell cuts the rows there, so no cell sits against
# a macro's edge.
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage 4_macros
