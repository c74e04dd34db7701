set target_utilization 52.0
set utilization_tolerance 0.5
set slvt_limit 35.0
set copy_master ddrc_copy

set report_file build/reports/utilization.txt
if { [info exists ::env(DDRC_REPORT)] } {
  set report_file $::env(DDRC_REPORT)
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

# Standard cell area, cell count and SLVT count of one block, with the area
# of its macros other than the copy and the names of its copy instances.
proc measure {block} {
  global copy_master
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set copies {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { $name eq $copy_master } {
      lappend copies [$inst getName]
      continue
    }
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
  set core [$block getCoreArea]
  set core_area [microns2 $block [expr { wide([$core dx]) * [$core dy] }]]
  return [dict create cell_area $cell_area macro_area $macro_area cells $cells slvt $slvt \
    copies $copies core_area $core_area]
}

proc read_block {path} {
  if { ![file readable $path] } {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    return ""
  }
  return [list $db [$chip getBlock]]
}

# DATABASES
# Each stage needs the top's database and the copy's at the same stage. The
# floorplan is always read, the later stages when the make target names them.
set stages {}
set phrases {floorplan "at the floorplan" placed "after placement" routed "after routing"}
foreach {stage top_variable copy_variable} {
  floorplan DDRC_FLOORPLAN DDRC_COPY_FLOORPLAN
  placed    DDRC_PLACED    DDRC_COPY_PLACED
  routed    DDRC_ROUTED    DDRC_COPY_ROUTED
} {
  set top ""
  set copy ""
  if { [info exists ::env($top_variable)] } {
    set top $::env($top_variable)
  }
  if { [info exists ::env($copy_variable)] } {
    set copy $::env($copy_variable)
  }
  if { $top ne "" || $copy ne "" || $stage eq "floorplan" } {
    lappend stages $stage [list $top $copy]
  }
}

set rows {}
foreach {stage paths} $stages {
  lassign $paths top_path copy_path
  set when [dict get $phrases $stage]
  set top [read_block $top_path]
  set copy [read_block $copy_path]
  if { $top eq "" || $copy eq "" } {
    note "FAIL $when: no top database at '$top_path' or no copy database at '$copy_path'"
    incr failed
    continue
  }
  set top_figures [measure [lindex $top 1]]
  set copy_figures [measure [lindex $copy 1]]
  odb::dbDatabase_destroy [lindex $top 0]
  odb::dbDatabase_destroy [lindex $copy 0]

  set instances [dict get $top_figures copies]
  if { [llength $instances] != 2 } {
    note "FAIL $when: the top holds [llength $instances] instances of $copy_master, not two"
    incr failed
    continue
  }
  set core_area [dict get $top_figures core_area]
  set top_cells [dict get $top_figures cells]
  set copy_cells [dict get $copy_figures cells]
  if { $top_cells == 0 || $copy_cells == 0 || $core_area <= 0 } {
    note "FAIL $when: no standard cells in a level or no core area in the top"
    incr failed
    continue
  }
  set used [expr { [dict get $top_figures cell_area] + [dict get $top_figures macro_area] \
    + 2 * [dict get $copy_figures cell_area] }]
  set utilization [expr { 100.0 * $used / $core_area }]
  set cells [expr { $top_cells + 2 * $copy_cells }]
  set slvt [expr { [dict get $top_figures slvt] + 2 * [dict get $copy_figures slvt] }]
  set share [expr { 100.0 * $slvt / $cells }]
  lappend rows [list $stage $core_area $top_figures $copy_figures $utilization $cells $slvt $share]
}

# TABLES
# The copy's columns are one copy. Both stand in the top's core, so they
# count twice in the block's figures.
note "Utilization of ddrc over the top's core, with the cells of both copies"
note ""
note [format "%-10s %10s %10s %10s %10s %8s" stage "core um2" "top um2" "copy um2" "macro um2" util]
foreach row $rows {
  lassign $row stage core_area top_figures copy_figures utilization
  note [format "%-10s %10.0f %10.0f %10.0f %10.0f %7.1f%%" $stage $core_area \
    [dict get $top_figures cell_area] [dict get $copy_figures cell_area] [dict get $top_figures macro_area] $utilization]
}
note ""
note "SLVT share over the standard cells of both levels"
note ""
note [format "%-10s %9s %7s %10s %7s %9s %7s %6s" stage "top cells" SLVT "copy cells" SLVT "all cells" SLVT share]
foreach row $rows {
  lassign $row stage core_area top_figures copy_figures utilization cells slvt share
  note [format "%-10s %9d %7d %10d %7d %9d %7d %5.1f%%" $stage \
    [dict get $top_figures cells] [dict get $top_figures slvt] [dict get $copy_figures cells] [dict get $copy_figures slvt] \
    $cells $slvt $share]
}
note ""

# VERDICTS
# The floorplan is held to the starting utilization within half a point,
# which covers the rounding of the outline. Later stages are reported only.
foreach row $rows {
  lassign $row stage core_area top_figures copy_figures utilization cells slvt share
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
