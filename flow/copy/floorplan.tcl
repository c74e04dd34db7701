# OUTLINE
# The die height is fixed by the top, which stacks the south band, copy A,
# the compare channel and copy B in its core. The core width holds the cells
# after scan replacement at the copy's utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    utl::error FLW 970 "The copy holds no macro, but [$inst getName] is one"
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# Both margins are two rows, and the die an even number of rows, so that copy
# B, mirrored about the channel, keeps the rails of the top's rows.
set margin [expr { 2 * $row_height }]
set die_height $::env(DDRC_COPY_HEIGHT)
set rows [expr { round($die_height / $row_height) }]
if { $rows % 2 != 0 || abs($rows * $row_height - $die_height) > 0.001 } {
  utl::error FLW 971 "Copy height $die_height um is not an even number of rows"
}
set height [expr { $die_height - 2 * $margin }]
set width [expr { $cell_area / ($::env(DDRC_COPY_UTILIZATION) / 100.0) / $height }]
set width [expr { ceil($width / $site_width) * $site_width }]
set die_width [expr { $width + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
utl::info FLW 972 [format "Cells %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $width $height $die_width $die_height]
