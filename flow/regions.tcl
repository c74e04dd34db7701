if { !$::env(DDRC_COPY_REGIONS) } {
  utl::warn FLW 936 "Copy regions are off (DDRC_COPY_REGIONS = 0)"
  return
}
source $::env(DDRC_FLOW)/util.tcl
source $::env(DDRC_FLOW)/pin_groups.tcl

# Each region is sized from the cell areas that synthesis left under its
# units' instances, at the core's average density where the outline allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { double([$core xMin]) / $dbu }]
set core_east [expr { double([$core xMax]) / $dbu }]
set core_south [expr { double([$core yMin]) / $dbu }]
set core_north [expr { double([$core yMax]) / $dbu }]
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]

# UNIT INSTANCES
# The kept modules appear in the netlist as instances of the top, which gives
# each unit's instance name.
set units {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*\\?(ddrc_[a-z_]+)(?:\$\S*)?\s+(\S+)\s*\($} $line -> module instance] } {
    dict lappend units $module $instance
  }
}
close $netlist

# AREAS
set unit_area {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set halo [expr { 2 * [lindex $::env(MACRO_PLACE_HALO) 0] }]
    set macro_area [expr { $macro_area + ([$master getWidth] / double($dbu) + $halo) \
      * ([$master getHeight] / double($dbu) + $halo) }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set top [lindex [split [ddrc_name $inst] /] 0]
  if { ![dict exists $unit_area $top] } {
    dict set unit_area $top 0.0
  }
  dict set unit_area $top [expr { [dict get $unit_area $top] + $area }]
}
set core_area [expr { ($core_east - $core_west) * ($core_north - $core_south) }]
set density [expr { $cell_area / ($core_area - $macro_area) }]
utl::info FLW 930 [format "Average density outside the macros %.3f" $density]

proc ddrc_units_area {units unit_area modules} {
  set area 0.0
  foreach module $modules {
    if { ![dict exists $units $module] } {
      utl::error FLW 931 "No instance of $module in the netlist"
    }
    foreach instance [dict get $units $module] {
      set area [expr { $area + [dict get $unit_area $instance] }]
    }
  }
  return $area
}

proc ddrc_region {block name type instances boxes} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x1 <= $x0 || $y1 <= $y0 } {
      continue
    }
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set top [lindex [split [ddrc_name $inst] /] 0]
    if { $top in $instances } {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 932 [format "Region %s: %.0f um2 in %d boxes, %d cells" $name $area [llength $boxes] $count]
}

proc ddrc_snap {value step} {
  return [expr { round($value / $step) * $step }]
}

# MACRO ROWS
# The RX row ends and the WB row starts at these heights.
set receive_north $core_south
set write_south $core_north
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    set receive_north [expr { max($receive_north, double([$box yMax]) / $dbu) }]
  } else {
    set write_south [expr { min($write_south, double([$box yMin]) / $dbu) }]
  }
}
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set band_south [ddrc_snap [expr { $receive_north + $halo }] $row_height]
set band_north [ddrc_snap [expr { $write_south - $halo }] $row_height]

# EAST OF THE COMMAND PINS
lassign [ddrc_group_span $block command] command_west command_east
set east_west [ddrc_snap [expr { $command_east + 0.5 }] 0.054]
set east_width [expr { $core_east - $east_west }]

# AXI PORT BAND
# The port registers sit in a band along the AXI pins, at least four rows
# tall, under copy A.
set port_area [ddrc_units_area $units $unit_area ddrc_axi_port]
set port_north [expr { $core_south + max(4 * $row_height, $port_area / $density / $east_width) }]
set port_north [expr { ceil($port_north / $row_height) * $row_height }]

# COPY REGIONS
# Copy A lies above the port band and copy B against the north edge, with a
# gap of four rows between them against a common upset. Where the east is too
# small, both regions reach west between the macro rows. These are the only
# regions, because the global placer keeps every other cell out of a region.
# With bands for the fault unit, the port registers and the DFI outputs as
# well, the cells outside all regions had no room and the placer diverged
# (GPL-0305).
set copy_area [expr { [ddrc_units_area $units $unit_area ddrc_copy] / 2 }]
set gap [expr { 4 * $row_height }]
set middle [ddrc_snap [expr { ($port_north + $core_north - $gap) / 2 }] $row_height]
set copy_b_south [expr { $middle + $gap }]
set east_a [expr { $east_width * ($middle - $port_north) }]
set east_b [expr { $east_width * ($core_north - $copy_b_south) }]
set band_height [expr { $band_north - $band_south - $gap }]
set west_room [expr { ($east_west - $core_west) * $band_height }]
# The copies are placed below the average density. The placer's pin density
# adjustment and its timing-driven buffering add about 15% to their area, and
# at 0.555 the legalizer found no site for cells of copy B (DPL-0017).
set region_density $::env(DDRC_COPY_DENSITY)
set need [expr { $copy_area / $region_density }]
set reach [expr { max(0.0, (2 * $need - $east_a - $east_b) / $band_height) }]
set copy_west [ddrc_snap [expr { $east_west - $reach }] 0.054]
set west_a_north $band_south
if { $reach > 0 } {
  set west_a_north [ddrc_snap [expr { $band_south + ($need - $east_a) / $reach }] $row_height]
}
set west_b_south [expr { $west_a_north + $gap }]
if { $copy_west < $core_west + 10.0 } {
  utl::error FLW 933 [format "The copy regions need %.0f um west of the command pins" $reach]
}

set copies [dict get $units ddrc_copy]
ddrc_region $block copy_a INCLUSIVE [lsearch -all -inline $copies *_a] [list \
  [list $east_west $port_north $core_east $middle] \
  [list $copy_west $band_south $east_west $west_a_north]]
ddrc_region $block copy_b INCLUSIVE [lsearch -all -inline $copies *_b] [list \
  [list $east_west $copy_b_south $core_east $core_north] \
  [list $copy_west $west_b_south $east_west $band_north]]
