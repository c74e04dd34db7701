source $::env(DDRC_FLOW)/util.tcl
source $::env(DDRC_FLOW)/pin_groups.tcl

# Each lane slice lies under its pin group. The RX macro stands just above
# the pin band and the WB macro against the north edge, both at the west end
# of the slice, mirrored (MY) so that their pins face the slice's logic
# channel to the east. Read data then leaves each RX macro towards the
# copies, and the last slice's logic, not its macros, stands at the mouth of
# the copies' channel and band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_south [expr { double([$core yMin]) / $dbu }]
set core_north [expr { double([$core yMax]) / $dbu }]
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]

# Macro origins sit on the M4 pitch so that their pins meet the tracks.
set track [expr { double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu }]
set gap [lindex $::env(MACRO_PLACE_HALO) 0]
set band $::env(DDRC_PIN_BAND)

foreach lane {l0 l1 ecc l2 l3} {
  lassign [ddrc_group_span $block lane_$lane] west east
  set receive [ddrc_find_macro $block fakeregfile_64x64 *u_lane_$lane/*]
  set write [ddrc_find_macro $block fakeregfile_128x64 *u_ram_$lane/*]

  # X FROM THE SLICE'S WEST END
  set width [expr { double([[$receive getMaster] getWidth]) / $dbu }]
  set x [expr { ceil(($west + $gap) / $site_width) * $site_width }]
  set channel [expr { $east - $x - $width }]
  if { $channel < 10.0 } {
    utl::error FLW 921 [format "Lane %s channel is %.1f um, under 10 um" $lane $channel]
  }

  # Y ABOVE THE PIN BAND AND AGAINST THE NORTH EDGE
  set y_receive [expr { ceil(($core_south + $band) / $track) * $track }]
  set height [expr { double([[$write getMaster] getHeight]) / $dbu }]
  set y_write [expr { floor(($core_north - $height) / $track) * $track }]

  place_macro -macro_name [$receive getName] -location [list $x $y_receive] -orientation MY
  place_macro -macro_name [$write getName] -location [list $x $y_write] -orientation MY

  utl::info FLW 922 [format "Lane %s macros at x %.3f um, channel %.1f um" $lane $x $channel]
}

# COPIES
# Copy A stands on the south band at R0 with its pins facing the compare
# channel, and copy B is mirrored about the channel (MX), so every copy pin
# faces its twin across the channel at the same x.
set frame [ddrc_copy_frame $block]
set copy_a [ddrc_find_macro $block ddrc_copy u_copy_a]
set copy_b [ddrc_find_macro $block ddrc_copy u_copy_b]
place_macro -macro_name [$copy_a getName] \
  -location [list [dict get $frame x] [dict get $frame y_a]] -orientation R0
place_macro -macro_name [$copy_b getName] \
  -location [list [dict get $frame x] [dict get $frame y_b]] -orientation MX

# The copies' own M6 wires and straps lie under this obstruction, which
# stands in for the M6 obstruction that the top's copy of the abstract drops.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach copy [list $copy_a $copy_b] {
  set box [$copy getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
utl::info FLW 923 [format "Copies at x %.3f um, band %.2f um, channel %.2f um, lane slices to %.1f um" \
  [dict get $frame x] [dict get $frame band] [dict get $frame channel] [dict get $frame west_end]]

