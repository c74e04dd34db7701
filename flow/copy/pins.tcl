# PIN ORDER
# Every pin sits on the north edge, which faces the compare channel in copy A
# and, mirrored, in copy B. The pins run west to east in the order of
# flow/copy/pin_order.tsv, generated from the top's netlist: each pin stands
# as near as the edge allows to the top's ports and register files that its
# nets reach first, so that the top's wires cross copy A straight up. Peer
# pins stand beside the same bit of their AXI bus.

proc ddrc_copy_pin_bus {name} {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    return [list $bus $bit]
  }
  return [list $name -1]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set clock_port clk

# PORTS BY BUS
set buses {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { $name eq $clock_port } {
    continue
  }
  lassign [ddrc_copy_pin_bus $name] bus bit
  dict lappend buses $bus [list $bit $name]
}

# ORDER
set order {}
set handle [open $::env(DDRC_COPY_FLOW)/pin_order.tsv]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  set name [lindex [split $line \t] 0]
  if { ![dict exists $buses [lindex [ddrc_copy_pin_bus $name] 0]] } {
    utl::error FLW 976 "pin_order.tsv names $name, which the copy does not have"
  }
  lappend order $name
}
close $handle
set ports {}
dict for {bus entries} $buses {
  foreach entry $entries {
    lappend ports [lindex $entry 1]
  }
}
if { [lsort $ports] ne [lsort $order] } {
  utl::error FLW 973 "pin_order.tsv does not list each copy pin once: [llength $order] listed, [llength $ports] pins"
}

# The clock pin stands at the middle of the edge, under the top's clock
# buffer on the channel's centre line.
set order [linsert $order [expr { [llength $order] / 2 }] $clock_port]
set count [llength $order]

# PIN SHAPES
# Consecutive pins alternate between M3 and M5, the vertical layers below
# the top's M7. Each pin is the layer's minimum width and long enough for
# its minimum area.
set layers {M3 M5}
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

set west [expr { double([$core xMin]) / $dbu + 0.5 }]
set east [expr { double([$core xMax]) / $dbu - 0.5 }]
set pitch [expr { ($east - $west) / ($count - 1) }]
set layer_pitch [expr { 2 * $pitch }]
foreach layer_name $layers {
  lassign [dict get $tracks $layer_name] origin step
  if { $layer_pitch < 1.5 * $step } {
    utl::error FLW 974 [format "Pins on %s stand %.3f um apart, under one and a half tracks" \
      $layer_name $layer_pitch]
  }
}
set north [expr { double([$die yMax]) / $dbu }]

# PLACEMENT
set index 0
foreach name $order {
  set layer [lindex $layers [expr { $index % 2 }]]
  lassign [dict get $tracks $layer] origin step
  set x [expr { $west + $index * $pitch }]
  set x [expr { $origin + round(($x - $origin) / $step) * $step }]
  set y [expr { $north - [lindex [dict get $shapes $layer] 1] / 2 }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [dict get $shapes $layer] -force_to_die_boundary
  incr index
}
utl::info FLW 975 [format "Placed %d pins on the north edge at %.3f um" $count $pitch]
