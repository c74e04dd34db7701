source $::env(DDRC_FLOW)/pin_groups.tcl

# Every port sits on the south edge, where the PHY and the NoC endpoint abut.
# About 1,580 pins share some 260 um, so consecutive pins take M3, M5 and M7
# in turn and each layer keeps three pin pitches between its own pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set order [ddrc_pin_order $block]
set count [llength $order]
set layers {M3 M5 M7}

# EVEN PITCH ACROSS THE CORE WIDTH
set west [expr { double([$core xMin]) / $dbu + 0.5 }]
set east [expr { double([$core xMax]) / $dbu - 0.5 }]
set pitch [expr { ($east - $west) / ($count - 1) }]
if { $pitch < 0.15 } {
  utl::error FLW 910 [format "Pin pitch %.3f um is below 0.15 um" $pitch]
}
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
foreach name $order {
  set layer [lindex $layers [expr { $index % 3 }]]
  lassign [dict get $tracks $layer] origin step
  set x [expr { $west + $index * $pitch }]
  set x [expr { $origin + round(($x - $origin) / $step) * $step }]
  set y [expr { $south + [lindex [dict get $shapes $layer] 1] / 2 }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [dict get $shapes $layer] -force_to_die_boundary
  incr index
}
utl::info FLW 911 [format "Placed %d pins on the south edge at %.3f um" $count $pitch]
