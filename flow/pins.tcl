source $::env(DDRC_FLOW)/pin_groups.tcl

source $::env(DDRC_FLOW)/util.tcl

# Every port sits on the south edge, where the PHY and the NoC endpoint abut.
# The lane groups take the width of the lane slices west of the copies and
# the other groups the width of the south band under copy A, each at an even
# pitch. Consecutive pins take M3, M5 and M7 in turn.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set frame [ddrc_copy_frame $block]

set lane_pins {}
set band_pins {}
dict for {group names} [ddrc_pin_members $block] {
  if { [string match lane_* $group] } {
    lappend lane_pins {*}$names
  } else {
    lappend band_pins {*}$names
  }
}
set layers {M3 M5 M7}

# ZONES
set zones [list \
  $lane_pins [expr { double([$core xMin]) / $dbu + 0.5 }] [expr { [dict get $frame west_end] - 0.5 }] \
  $band_pins [expr { [dict get $frame x] + 0.5 }] [expr { double([$core xMax]) / $dbu - 0.5 }]]
set south [expr { double([$die yMin]) / $dbu }]

# PIN SHAPES
# Each pin is the layer's minimum width and long enough for its minimum area.
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set width [expr { double([$layer getMinWidth]) / $dbu }]
  set length [expr { max(4 * $width, [$layer getArea] / $width) }]
  set length [expr { ceil($length * 1000) / 1000 }]
  dict set shapes $layer_name [list $width $length]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin lines step
  dict set tracks $layer_name [list [expr { double($origin) / $dbu }] [expr { double($step) / $dbu }]]
}

# PLACEMENT
set index 0
foreach {names west east} $zones {
  set pitch [expr { ($east - $west) / ([llength $names] - 1) }]
  if { $pitch < 0.15 } {
    utl::error FLW 910 [format "Pin pitch %.3f um is below 0.15 um" $pitch]
  }
  set position 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % 3 }]]
    lassign [dict get $tracks $layer] origin step
    set x [expr { $west + $position * $pitch }]
    set x [expr { $origin + round(($x - $origin) / $step) * $step }]
    set y [expr { $south + [lindex [dict get $shapes $layer] 1] / 2 }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [dict get $shapes $layer] -force_to_die_boundary
    incr index
    incr position
  }
  utl::info FLW 911 [format "Placed %d pins from %.1f to %.1f um at %.3f um" \
    [llength $names] $west $east $pitch]
}
