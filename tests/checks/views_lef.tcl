source tests/checks/common.tcl
set check "abstract check"
set lef [lindex $argv 0]
if {$lef eq "" || ![file readable $lef]} {
  stop $check abstract "no abstract '$lef'"
}
note "abstract $lef"

# PIN PLAN
# The groups, their edges and their order are read from the pin placement script itself.
set plan_file flow/pins.tcl
set channel [open $plan_file]
set plan_text [read $channel]
close $channel
set plan [interp create -safe]
if {![regexp {proc bus \{name width\} \{.*?\n\}\n} $plan_text bus_proc]} {
  stop $check plan "no proc bus in $plan_file"
}
$plan eval $bus_proc
set groups {}
foreach name {lane_pins result_pins descriptor_pins control_pins lane_test_pins} {
  if {![regexp -line "^set $name (.*)\$" $plan_text -> value] ||
      ![regexp -line "^place_group \\\$$name (west|east|north|south) " $plan_text -> edge]} {
    stop $check plan "no group $name in $plan_file"
  }
  dict set groups $name [list $edge [$plan eval "set $name $value"]]
}
# The core chains are dealt out to the south channels in list order, from west to east.
set start [lsearch -exact [split $plan_text \n] "set core_chains {}"]
set loop [lrange [split $plan_text \n] $start [lsearch -exact -start $start [split $plan_text \n] "\}"]]
if {$start < 0 || ![regexp -line {^  place_group \$group (south) } $plan_text -> edge]} {
  stop $check plan "no core chain pins in $plan_file"
}
$plan eval [join $loop \n]
dict set groups core_chains [list $edge [$plan eval {set core_chains}]]
interp delete $plan

# ABSTRACT
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set pins {}
set obstructions {}
set size {}
set section ""
set unread {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin {use "" direction "" shapes {}}
    }
    OBS {
      set section obstruction
    }
    LAYER {
      set layer [lindex $words 1]
    }
    USE {
      if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] }
    }
    DIRECTION {
      if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] }
    }
    RECT {
      set box [lrange $words 1 4]
      if {$section eq "pin"} {
        dict with pins $pin { lappend shapes [list $layer {*}$box] }
      } elseif {$section eq "obstruction"} {
        dict lappend obstructions $layer $box
      } else {
        lappend unread $line
      }
    }
    END {
      if {($section eq "pin" && [lindex $words 1] eq $pin) || ($section eq "obstruction" && [llength $words] == 1)} {
        set section ""
      }
    }
  }
}
if {[info exists ::env(CHECK_CASE)]} {
  note "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
item read [expr {[llength $size] == 2 && [dict size $pins] > 0 && [llength $unread] == 0}] \
  "size [join $size { x }] um, [dict size $pins] pins; shapes outside a pin or the obstructions: [llength $unread]"
if {[llength $size] != 2} {
  finish $check
}
lassign $size width height

# PIN SIDES AND ORDER
# A pin is on the edge that its shapes touch; along the edge, each group runs in its planned order, south to north
# on the west and east edges and west to east on the north and south edges.
proc side {shapes} {
  global width height
  set sides {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 <= 0.0} { lappend sides west }
    if {$x2 >= $width} { lappend sides east }
    if {$y1 <= 0.0} { lappend sides south }
    if {$y2 >= $height} { lappend sides north }
  }
  return [lsort -unique $sides]
}

set planned {}
dict for {group entry} $groups {
  lassign $entry edge names
  set wrong {}
  set positions {}
  foreach name $names {
    lappend planned $name
    if {![dict exists $pins $name]} {
      lappend wrong "$name missing"
      continue
    }
    set shapes [dict get $pins $name shapes]
    if {[side $shapes] ne $edge} {
      lappend wrong "$name on [side $shapes]"
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    lappend positions [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
  }
  set ordered [expr {[llength $positions] == [llength $names] &&
    $positions eq [lsort -real -increasing -unique $positions]}]
  item $group [expr {[llength $wrong] == 0 && $ordered}] \
    "[llength $names] pins on the $edge edge; off it: [llength $wrong] [lrange $wrong 0 2]; in planned order: [expr {$ordered ? "yes" : "no"}]"
}

set signal_pins {}
set extra {}
set high {}
dict for {name entry} $pins {
  if {[dict get $entry use] in {POWER GROUND}} continue
  lappend signal_pins $name
  if {$name ni $planned} {
    lappend extra $name
  }
  foreach shape [dict get $entry shapes] {
    if {[lindex $shape 0] ni {M1 M2 M3 M4 M5 M6 M7}} {
      lappend high $name
    }
  }
}
item signal_pins [expr {[llength $extra] == 0 && [llength $high] == 0 && [llength $planned] == [llength $signal_pins]}] \
  "[llength $signal_pins] signal pins, [llength $planned] planned; not in the plan: [llength $extra] [lrange $extra 0 2]; above M7: [llength $high] [lrange $high 0 2]"

# OBSTRUCTIONS
set layers [lsort [dict keys $obstructions]]
item obstructions [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7}}] "obstructed layers: $layers (M1 to M7 expected)"

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    item supply_$name 0 "no pin $name"
    continue
  }
  set pin_layers [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]
  item supply_$name [expr {[dict get $pins $name use] eq $use && $pin_layers eq {M8 M9}}] \
    "use [dict get $pins $name use], layers $pin_layers, [llength [dict get $pins $name shapes]] shapes"
}
finish $check
