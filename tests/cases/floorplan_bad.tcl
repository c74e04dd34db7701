# A placed top with a rotated RX macro, copy B turned to R0, and the lane l0
# clock moved to the west edge on M4, checked against settings that route
# signals on M9. check_floorplan must fail on each of them:
#   DDRC_PLACED=build/flow/results/3_place.odb DDRC_COPY_FLOORPLAN_DB=build/copy/results/2_floorplan.odb \
#     openroad -exit -no_init tests/cases/floorplan_bad.tcl
read_db $::env(DDRC_PLACED)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
set copy_b [$block findInst u_copy_b]
$copy_b setPlacementStatus PLACED
$copy_b setOrient R0
place_pin -pin_name rclk_l0 -layer M4 -location {0 40} -pin_size {0.024 0.2} -force_to_die_boundary

set ::env(DDRC_LEVEL) top
set ::env(DDRC_FLOW_CONFIG) tests/cases/floorplan_bad_config.mk
source scripts/check_floorplan.tcl
