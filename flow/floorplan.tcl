# OUTLINE
# The core height is fixed by the stack of south band, copy A, compare
# channel and copy B. Its width holds the whole block at the starting
# utilization: the top's cells after scan replacement, its macros, and the
# cells of both copies, which the copy level's floorplan gives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getName] eq "ddrc_copy" } {
    incr copies
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $copies != 2 } {
  utl::error FLW 902 "Expected two ddrc_copy instances, found $copies"
}

set copy_db [odb::dbDatabase_create]
odb::read_db $copy_db $::env(DDRC_COPY_FLOORPLAN_DB)
set copy_block [[$copy_db getChip] getBlock]
set copy_dbu [$copy_block getDbUnitsPerMicron]
set copy_area 0.0
foreach inst [$copy_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
    continue
  }
  set copy_area [expr { $copy_area + double([$master getWidth]) * [$master getHeight] / $copy_dbu / $copy_dbu }]
}
odb::dbDatabase_destroy $copy_db

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set used [expr { $cell_area + $macro_area + 2 * $copy_area }]
set core_area [expr { $used / ($::env(DDRC_UTILIZATION) / 100.0) }]
set height [expr { round($::env(DDRC_CORE_HEIGHT) / $row_height) * $row_height }]
set width [expr { ceil($core_area / $height / $site_width) * $site_width }]

# The lane pins need 0.15 um each west of the copies, and every lane slice
# a logic channel of 10 um beside its macros, so a wide copy can set the
# width instead of the area. The copy's x is rounded down to 1.728 um.
source $::env(DDRC_FLOW)/pin_groups.tcl
set lane_pins 0
dict for {group names} [ddrc_pin_members $block] {
  if { [string match lane_* $group] } {
    incr lane_pins [llength $names]
  }
}
set gap [lindex $::env(MACRO_PLACE_HALO) 0]
set macro_width 0.0
set copy_width 0.0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getName] eq "ddrc_copy" } {
      set copy_width [expr { double([$master getWidth]) / $dbu }]
    } elseif { [string match fakeregfile_* [$master getName]] } {
      set macro_width [expr { max($macro_width, double([$master getWidth]) / $dbu) }]
    }
  }
}
set lane_width [expr { max(0.15 * ($lane_pins - 1) + 1.0, 5 * (10.0 + $gap + $macro_width)) }]
set fit_width [expr { ceil(($copy_width + 1.728 + $gap + $lane_width) / $site_width) * $site_width }]
if { $fit_width > $width } {
  utl::info FLW 905 [format "Core width %.1f um from the copy and %d lane pins, %.1f um from the area" \
    $fit_width $lane_pins $width]
  set width $fit_width
}

# The margin is four rows, which keeps the pins clear of the first row.
set margin [expr { 4 * $row_height }]
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
utl::info FLW 901 [format "Top cells %.0f um2, macros %.0f um2, copy cells 2 x %.0f um2, core %.1f x %.1f um, die %.0f um2" \
  $cell_area $macro_area $copy_area $width $height [expr { $die_width * $die_height }]]
