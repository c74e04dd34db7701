# Instance name as in the netlist, without the escapes that a flattened
# name carries in the database.
proc ddrc_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc ddrc_find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [ddrc_name $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "Expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# COPY FRAME
# Copy A stands at R0 on the south band, copy B mirrored (MX) against it
# across the compare channel, both at the core's east end. x is a multiple
# of the vertical layers' pitches (M3, M5, M7) and of the site, so the copy's
# pins fall on the top's tracks; y is on a row. Returns the copies' origin,
# size, the band and channel heights in microns, and the east end of the
# lane slices west of the copies.
proc ddrc_copy_frame {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster ddrc_copy]
  if { $master eq "NULL" } {
    utl::error FLW 903 "No ddrc_copy master"
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  set row [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
  set step 1.728
  set core_east [expr { double([$core xMax]) / $dbu }]
  set core_south [expr { double([$core yMin]) / $dbu }]
  set core_north [expr { double([$core yMax]) / $dbu }]

  set x [expr { floor(($core_east - $width) / $step) * $step }]
  set channel [expr { ceil($::env(DDRC_CHANNEL) / $row) * $row }]
  set band [expr { ($core_north - $core_south) - 2 * $height - $channel }]
  set y_a [expr { $core_south + floor($band / $row + 1e-6) * $row }]
  set y_b [expr { $y_a + $height + $channel }]
  if { $y_b + $height > $core_north + 1e-6 } {
    utl::error FLW 904 [format "Band, copies and channel need %.2f um, the core is %.2f um" \
      [expr { $y_b + $height - $core_south }] [expr { $core_north - $core_south }]]
  }
  set west_end [expr { $x - [lindex $::env(MACRO_PLACE_HALO) 0] }]
  return [dict create x $x y_a $y_a y_b $y_b width $width height $height \
    band [expr { $y_a - $core_south }] channel [expr { $y_b - $y_a - $height }] west_end $west_end]
}
