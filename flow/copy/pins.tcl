# PIN GROUPS
# Every pin sits on the north edge, which faces the compare channel in copy A
# and, mirrored, in copy B. Groups run west to east in the order of the top's
# units: read data and encoded write data to the lane slices at the west,
# then the command words and requests toward the centre, responses and error
# reports, and the AXI captures and the configuration under the east end of
# the top's pins. Each pattern takes its buses alphabetically, bits from 0.
set pin_groups {
  read_data   {rx_*}
  write_data  {wb*}
  command     {cmd* hold flush stopped phy_hold init_done}
  request     {req* log_space replay_* scrub_* inject*}
  peer        {peer_*}
  response    {resp* r_space b_space}
  error       {ce_event due_event err_addr}
  axi         {aw* w w_* ar*}
  config      {cfg*}
  test        {rst test_mode scan_en scan_in scan_out}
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
  if { ![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    set bus $name
    set bit -1
  }
  dict lappend buses $bus [list $bit $name]
}

# ORDER
# Each peer output bit stands next to the input bit of the same name, so that
# copy A's output crosses the channel straight to copy B's input.
set order {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bus [lsort [dict keys $buses]] {
      if { ![string match $pattern $bus] } {
        continue
      }
      foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
        lappend names [lindex $entry 1]
      }
      dict unset buses $bus
    }
  }
  if { $group eq "peer" } {
    set paired {}
    foreach name [lsort -dictionary $names] {
      set key [regsub {_(in|out)(\[|$)} $name {\2}]
      dict lappend paired $key $name
    }
    set names [concat {*}[dict values $paired]]
  }
  lappend order {*}$names
}
if { [dict size $buses] > 0 } {
  utl::error FLW 973 "Copy ports in no pin group: [dict keys $buses]"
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
