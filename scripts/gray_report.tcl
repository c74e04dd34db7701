set arrival_limit 600.0
set spread_limit 120.0
set lanes {l0 l1 ecc l2 l3}
set pointer_bits 7
set corners {SS FF}

# ONE CORNER
# Run by the report below in an openroad session of its own. Each bit of a
# bus is one line of data: the path from the Gray register's clock pin to
# the first synchronizer flop's D, without clock latency.
if { [info exists ::env(DDRC_CORNER)] } {
  source [file join [file dirname [info script]] sta_corner.tcl]
  set data [open $::env(DDRC_GRAY_DATA) w]
  puts $data [list parasitics $parasitics]

  set first_stages [get_pins -quiet u_lane_*/u_wr_ptr_sync/meta_q*/D]
  foreach pin $first_stages {
    set name [get_full_name $pin]
    if { ![regexp {^u_lane_(\w+)/u_(wr)_ptr_sync/meta_q\[(\d+)\]} $name -> lane direction bit] } {
      puts $data [list error other "first stage $name is not a bit of a pointer bus"]
      continue
    }
    set bus ${direction}_$lane

    # The bit must come straight from one register of the other domain.
    set sources [get_fanin -to $pin -startpoints_only -flat]
    if { [llength $sources] != 1 } {
      puts $data [list error $bus "bit $bit has [llength $sources] start points"]
      continue
    }
    set source [lindex $sources 0]
    set path_ends [find_timing_paths -from $source -to $pin -path_delay max]
    if { [llength $path_ends] != 1 } {
      puts $data [list error $bus "bit $bit has no timed path from [get_full_name $source]"]
      continue
    }
    set path_end [lindex $path_ends 0]
    if { ![$path_end is_path_delay] } {
      puts $data [list error $bus "bit $bit is not bounded by set_max_delay"]
      continue
    }
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [$path_end target_clk]]
    set expected [list rclk_$lane clk_core]
    if { [list $launch $capture] ne $expected } {
      puts $data [list error $bus "bit $bit runs from $launch to $capture"]
      continue
    }

    # The timer drops the launch latency for this path. The arrival at D
    # less the latency at the source clock pin must give the same figure.
    # Path points are read first, since a later query may free them.
    set arrival [expr { [$path_end data_arrival_time] * 1e12 }]
    set point_pins {}
    foreach point [get_property $path_end points] {
      lappend point_pins [get_property $point pin]
      set end_arrival [get_property $point arrival]
    }
    set check [expr { $end_arrival - [get_property $source arrival_max_rise] }]
    if { abs($check - $arrival) > 1.0 } {
      puts $data [list error $bus [format "bit %d: arrival %.1f ps, but %.1f ps from the points" $bit $arrival $check]]
      continue
    }

    set missing {}
    foreach point_pin $point_pins {
      if { [get_property $point_pin direction] eq "output" && [dict exists $unannotated_pins [get_full_name $point_pin]] } {
        lappend missing [get_full_name $point_pin]
      }
    }
    if { [llength $missing] > 0 } {
      puts $data [list error $bus "bit $bit: no parasitics on $missing"]
      continue
    }
    regsub {\[\d+\]_reg$} [file dirname [get_full_name $source]] "" register
    regsub {\[\d+\]_reg$} [file dirname $name] "" synchronizer
    puts $data [list bit $bus $bit $register $synchronizer $launch $capture $arrival]
  }
  close $data
  exit 0
}

# REPORT
# Both corners, each in its own session, then one table per bus.
set database $::env(DDRC_DB)
set report_file build/reports/gray_report.txt
if { [info exists ::env(DDRC_REPORT)] } {
  set report_file $::env(DDRC_REPORT)
}
set work_dir [file rootname $report_file]
file mkdir $work_dir
set failed 0
set bits {}
set errors {}
set parasitics {}

foreach corner $corners {
  set ::env(DDRC_CORNER) $corner
  set ::env(DDRC_GRAY_DATA) $work_dir/$corner.data
  file delete $::env(DDRC_GRAY_DATA)
  set log $work_dir/$corner.log
  set status [catch {
    exec openroad -exit -no_init -no_splash -threads 4 [info script] >& $log
  }]
  if { $status || ![file readable $::env(DDRC_GRAY_DATA)] } {
    lappend errors [list all "the $corner session failed, see $log"]
    continue
  }
  set data [open $::env(DDRC_GRAY_DATA)]
  while { [gets $data line] >= 0 } {
    switch -- [lindex $line 0] {
      parasitics {
        dict set parasitics $corner [lindex $line 1]
      }
      error {
        lappend errors [list [lindex $line 1] "$corner: [lindex $line 2]"]
      }
      bit {
        lassign $line kind bus bit register synchronizer launch capture arrival
        dict set bits $bus $bit $corner $arrival
        dict set bits $bus names [list $register $synchronizer $launch $capture]
      }
    }
  }
  close $data
}

set lines {}
lappend lines "Gray pointer crossings of ddrc"
lappend lines ""
lappend lines "Database: $database"
foreach corner $corners {
  if { [dict exists $parasitics $corner] } {
    lappend lines "Parasitics at $corner: [dict get $parasitics $corner]"
  }
}
lappend lines ""
lappend lines "Each lane has one 7-bit Gray pointer, its write pointer, which crosses from"
lappend lines "its lane clock into clk_core. Arrival is taken from the clock pin of the Gray"
lappend lines "register to the D pin"
lappend lines "of the first synchronizer flop, without clock latency, as the set_max_delay"
lappend lines "-ignore_clock_latency bound times it. It is the later of the rising and the"
lappend lines "falling transition, with the 5% late derate of the constraints. Spread is"
lappend lines "the latest minus the earliest arrival over the bits of one bus."
lappend lines [format "Limits: arrival %.0f ps and spread %.0f ps at SS and at FF." $arrival_limit $spread_limit]
lappend lines ""

set summary {}
set bad_buses 0
foreach lane $lanes {
  foreach direction {wr} {
    set bus ${direction}_$lane
    set title "Write pointer of lane $lane"
    set bus_failed 0
    set bus_errors {}
    foreach entry $errors {
      if { [lindex $entry 0] in [list $bus all] } {
        lappend bus_errors [lindex $entry 1]
      }
    }
    if { ![dict exists $bits $bus names] } {
      lappend bus_errors "no bit of this bus was found"
      lappend lines $title
      lappend lines ""
    } else {
      lassign [dict get $bits $bus names] register synchronizer launch capture
      lappend lines "$title: $register ($launch) to $synchronizer ($capture)"
      lappend lines ""
      lappend lines [format "  %-8s %10s %10s" bit "SS (ps)" "FF (ps)"]
      set figures {}
      for { set bit 0 } { $bit < $pointer_bits } { incr bit } {
        set row [format "  %-8d" $bit]
        foreach corner $corners {
          if { [dict exists $bits $bus $bit $corner] } {
            set arrival [dict get $bits $bus $bit $corner]
            dict lappend figures $corner $arrival
            append row [format " %10.1f" $arrival]
          } else {
            append row [format " %10s" missing]
            lappend bus_errors "$corner: bit $bit missing"
          }
        }
        lappend lines $row
      }
      set max_row [format "  %-8s" max]
      set spread_row [format "  %-8s" spread]
      foreach corner $corners {
        if { ![dict exists $figures $corner] } {
          append max_row [format " %10s" -]
          append spread_row [format " %10s" -]
          continue
        }
        set values [lsort -real [dict get $figures $corner]]
        set latest [lindex $values end]
        set spread [expr { $latest - [lindex $values 0] }]
        append max_row [format " %10.1f" $latest]
        append spread_row [format " %10.1f" $spread]
        dict set summary $bus $corner [list $latest $spread]
        if { $latest > $arrival_limit } {
          lappend bus_errors [format "%s: arrival %.1f ps over %.0f ps" $corner $latest $arrival_limit]
        }
        if { $spread > $spread_limit } {
          lappend bus_errors [format "%s: spread %.1f ps over %.0f ps" $corner $spread $spread_limit]
        }
      }
      lappend lines $max_row
      lappend lines $spread_row
      lappend lines ""
    }
    foreach text $bus_errors {
      lappend lines "  FAIL $text"
    }
    if { [llength $bus_errors] > 0 } {
      incr failed
      incr bad_buses
      dict set summary $bus result FAIL
      lappend lines ""
    } else {
      dict set summary $bus result PASS
    }
  }
}

set known [concat all [dict keys $summary]]
foreach entry $errors {
  if { [lindex $entry 0] ni $known } {
    lappend lines "FAIL [lindex $entry 1]"
    incr failed
  }
}

# SUMMARY
lappend lines "Summary"
lappend lines ""
lappend lines [format "  %-10s %12s %12s %12s %12s  %s" bus "SS max" "SS spread" "FF max" "FF spread" result]
foreach lane $lanes {
  foreach direction {wr} {
    set bus ${direction}_$lane
    set row [format "  %-10s" $bus]
    foreach corner $corners {
      if { [dict exists $summary $bus $corner] } {
        lassign [dict get $summary $bus $corner] latest spread
        append row [format " %12.1f %12.1f" $latest $spread]
      } else {
        append row [format " %12s %12s" - -]
      }
    }
    append row "  [dict get $summary $bus result]"
    lappend lines $row
  }
}
lappend lines ""
if { $failed > 0 } {
  lappend lines "GRAY FAIL: $bad_buses of [dict size $summary] buses out of limit or not measured"
} else {
  lappend lines "GRAY PASS: every bus within limit at SS and FF"
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr { $failed > 0 }]
