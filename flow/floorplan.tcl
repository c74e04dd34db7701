# OUTLINE
# The core holds the cells after scan replacement and the macros at the
# starting utilization, as a rectangle of the set aspect ratio. Its height is
# a whole number of rows and its width a whole number of sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set core_area [expr { ($cell_area + $macro_area) / ($::env(DDRC_UTILIZATION) / 100.0) }]
set height [expr { sqrt($core_area / $::env(DDRC_ASPECT_RATIO)) }]
set height [expr { ceil($height / $row_height) * $row_height }]
set width [expr { ceil($core_area / $height / $site_width) * $site_width }]

# The margin is four rows, which keeps the pins clear of the first row.
set margin [expr { 4 * $row_height }]
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
utl::info FLW 901 [format "Cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $width $height]
