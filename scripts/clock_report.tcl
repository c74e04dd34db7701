set insertion_limit 350.0
set skew_limit 80.0
set fanout_limit 100
set clocks {clk_core rclk_l0 rclk_l1 rclk_ecc rclk_l2 rclk_l3}
if { [info exists ::env(DDRC_CLOCKS)] && $::env(DDRC_CLOCKS) ne "" } {
  set clocks $::env(DDRC_CLOCKS)
}
set corners {SS FF}

# ONE CORNER
# Run by the report below in an openroad session of its own. Each sink is a
# register or macro clock pin, and its latency is the late arrival of the
# rising edge there.
if { [info exists ::env(DDRC_CORNER)] } {
  source [file join [file dirname [info script]] sta_corner.tcl]
  set data [open $::env(DDRC_CLOCK_DATA) w]
  puts $data [list parasitics $parasitics]

  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set block [ord::get_db_block]
  set macro_masters {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $macro_masters] {
    foreach macro [get_cells -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $macro] {
        if { [get_property $pin is_clock] } {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }

  set arrivals {}
  set unclocked {}
  dict for {name pin} $sinks {
    set pin_clocks [get_property $pin clocks]
    if { [llength $pin_clocks] == 0 } {
      lappend unclocked $name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $pin_clocks {
      dict lappend arrivals [get_name $clock] [list $arrival $name]
    }
  }
  if { [llength $unclocked] > 0 } {
    puts $data [list error all "[llength $unclocked] sinks have no clock, for example [lindex $unclocked 0]"]
  }

  # An unbuilt tree shows as one net that loads every sink. The largest
  # fanout of any net from the port through buffers and clock gates is
  # recorded for that reason.
  foreach clock $clocks {
    if { ![dict exists $arrivals $clock] } {
      puts $data [list error $clock "no sink is clocked by $clock"]
      continue
    }
    set largest 0
    set missing {}
    if { [dict exists $unannotated_pins $clock] } {
      lappend missing $clock
    }
    set queue [list [[$block findBTerm $clock] getNet]]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
          if { [dict exists $unannotated_pins $driver] } {
            lappend missing $driver
          }
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if { [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend queue [$output getNet]
            }
          }
        }
      }
      set largest [expr { max($largest, $loads) }]
    }
    if { [llength $missing] > 0 } {
      puts $data [list error $clock "[llength $missing] nets of the $clock tree have no parasitics, for example [lindex $missing 0]"]
    }

    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    puts $data [list clock $clock [llength $sorted] $late $late_pin $early $early_pin $largest]
  }
  close $data
  exit 0
}

# REPORT
# Both corners, each in its own session, then one table.
set database $::env(DDRC_DB)
set report_file build/reports/clock_report.txt
if { [info exists ::env(DDRC_REPORT)] } {
  set report_file $::env(DDRC_REPORT)
}
set work_dir [file rootname $report_file]
file mkdir $work_dir
set results {}
set errors {}
set parasitics {}

foreach corner $corners {
  set ::env(DDRC_CORNER) $corner
  set ::env(DDRC_CLOCK_DATA) $work_dir/$corner.data
  file delete $::env(DDRC_CLOCK_DATA)
  set log $work_dir/$corner.log
  set status [catch {
    exec openroad -exit -no_init -no_splash -threads 4 [info script] >& $log
  }]
  if { $status || ![file readable $::env(DDRC_CLOCK_DATA)] } {
    lappend errors "$corner: the session failed, see $log"
    continue
  }
  set data [open $::env(DDRC_CLOCK_DATA)]
  while { [gets $data line] >= 0 } {
    switch -- [lindex $line 0] {
      parasitics {
        dict set parasitics $corner [lindex $line 1]
      }
      error {
        lappend errors "$corner: [lindex $line 2]"
      }
      clock {
        dict set results [lindex $line 1] $corner [lrange $line 2 end]
      }
    }
  }
  close $data
}

set lines {}
lappend lines "Clock trees of ddrc"
lappend lines ""
lappend lines "Database: $database"
foreach corner $corners {
  if { [dict exists $parasitics $corner] } {
    lappend lines "Parasitics at $corner: [dict get $parasitics $corner]"
  }
}
lappend lines ""
lappend lines "Insertion is the latest arrival of the rising clock edge at a register or"
lappend lines "macro clock pin, from the clock port, with the 5% late derate. Skew is the"
lappend lines "latest minus the earliest of these arrivals on one clock."
lappend lines [format "Limits: insertion %.0f ps and skew %.0f ps for each clock at SS and FF." $insertion_limit $skew_limit]
lappend lines ""
lappend lines [format "  %-10s %-6s %7s %11s %10s %10s %8s  %s" clock corner sinks "insertion" "earliest" "skew" fanout result]

set failed 0
foreach clock $clocks {
  foreach corner $corners {
    if { ![dict exists $results $clock $corner] } {
      lappend lines [format "  %-10s %-6s %7s %11s %10s %10s %8s  %s" $clock $corner - - - - - FAIL]
      lappend errors "$corner: $clock was not measured"
      incr failed
      continue
    }
    lassign [dict get $results $clock $corner] count late late_pin early early_pin largest
    set skew [expr { $late - $early }]
    set verdict PASS
    if { $late > $insertion_limit } {
      lappend errors [format "%s: %s insertion %.1f ps over %.0f ps, at %s" $corner $clock $late $insertion_limit $late_pin]
      set verdict FAIL
    }
    if { $skew > $skew_limit } {
      lappend errors [format "%s: %s skew %.1f ps over %.0f ps, %s to %s" $corner $clock $skew $skew_limit $early_pin $late_pin]
      set verdict FAIL
    }
    if { $largest > $fanout_limit } {
      lappend errors "$corner: $clock has a net with $largest loads, so its tree is not built"
      set verdict FAIL
    }
    if { $verdict eq "FAIL" } {
      incr failed
    }
    lappend lines [format "  %-10s %-6s %7d %11.1f %10.1f %10.1f %8d  %s" $clock $corner $count $late $early $skew $largest $verdict]
  }
}
lappend lines ""
foreach text $errors {
  lappend lines "FAIL $text"
}
if { [llength $errors] > 0 } {
  lappend lines "CLOCKS FAIL"
} else {
  lappend lines "CLOCKS PASS: every clock within limit at SS and FF"
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr { [llength $errors] > 0 }]
