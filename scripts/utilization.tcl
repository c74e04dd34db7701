set target_utilization 52.0
set utilization_tolerance 0.5
set slvt_limit 35.0

set report_file build/reports/utilization.txt
if { [info exists ::env(DDRC_REPORT)] } {
  set report_file $::env(DDRC_REPORT)
}

# DATABASES
# The floorplan is always read. The placed and the routed database are read
# when the make target names them.
set stages {}
set phrases {floorplan "at the floorplan" placed "after placement" routed "after routing"}
foreach {stage variable} {floorplan DDRC_FLOORPLAN placed DDRC_PLACED routed DDRC_ROUTED} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend stages $stage $::env($variable)
  }
}
if { ![dict exists $stages floorplan] } {
  puts "FAIL utilization: DDRC_FLOORPLAN names no database"
  exit 1
}

set lines {}
set failed 0

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc microns2 {block value} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr { double($value) / $dbu / $dbu }]
}

# Physical-only cells take part in neither figure.
proc physical_only {name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

set rows {}
foreach {stage path} $stages {
  if { ![file readable $path] } {
    note "FAIL $stage: no database at $path"
    incr failed
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    note "FAIL $stage: $path holds no block"
    incr failed
    continue
  }
  set block [$chip getBlock]
  set core [$block getCoreArea]
  set core_area [microns2 $block [expr { wide([$core dx]) * [$core dy] }]]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [microns2 $block [expr { wide([$master getWidth]) * [$master getHeight] }]]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [physical_only $name] } {
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
  if { $cells == 0 || $core_area <= 0 } {
    note "FAIL $stage: $path has no standard cells or no core area"
    incr failed
    continue
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set share [expr { 100.0 * $slvt / $cells }]
  lappend rows [list $stage $core_area $cell_area $macro_area $utilization $cells $slvt $share]
  odb::dbDatabase_destroy $db
}

# TABLE
note [format "%-10s %11s %11s %10s %8s %8s %7s %6s" stage "core um2" "cells um2" "macro um2" util cells SLVT share]
foreach row $rows {
  lassign $row stage core_area cell_area macro_area utilization cells slvt share
  note [format "%-10s %11.0f %11.0f %10.0f %7.1f%% %8d %7d %5.1f%%" \
    $stage $core_area $cell_area $macro_area $utilization $cells $slvt $share]
}
note ""

# VERDICTS
# The floorplan is held to the starting utilization within half a point,
# which covers the rounding of the outline. Later stages are reported only.
foreach row $rows {
  lassign $row stage core_area cell_area macro_area utilization cells slvt share
  set when [dict get $phrases $stage]
  if { $stage eq "floorplan" } {
    if { abs($utilization - $target_utilization) <= $utilization_tolerance } {
      note [format "PASS utilization at the floorplan: %.1f%%, target %.0f%%" $utilization $target_utilization]
    } else {
      note [format "FAIL utilization at the floorplan: %.1f%%, target %.0f%% within %.1f point" \
        $utilization $target_utilization $utilization_tolerance]
      incr failed
    }
  } else {
    note [format "INFO utilization %s: %.1f%%" $when $utilization]
  }
  if { $share <= $slvt_limit } {
    note [format "PASS SLVT share %s: %d of %d cells, %.1f%%, at most %.0f%%" $when $slvt $cells $share $slvt_limit]
  } else {
    note [format "FAIL SLVT share %s: %d of %d cells, %.1f%%, at most %.0f%%" $when $slvt $cells $share $slvt_limit]
    incr failed
  }
}
if { [llength $rows] == 0 } {
  incr failed
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out

if { $failed > 0 } {
  puts "utilization: $failed failed"
  exit 1
}
puts "utilization: passed"
