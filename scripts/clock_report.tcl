source [file join [file dirname [info script]] flat_inputs.tcl]
set insertion_limit 350.0
set skew_limit 80.0
set fanout_limit 100
set clocks [env_value DDRC_CLOCKS {clk_core rclk_l0 rclk_l1 rclk_ecc rclk_l2 rclk_l3}]
set report_file [env_value DDRC_REPORT build/reports/clock_report.txt]
set work [env_value DDRC_FLAT_WORK build/checks/flat]
set stage [env_value DDRC_CLOCK_STAGE final]
if { $stage eq "tree" } {
  set ::env(DDRC_FLAT_PATHS) 0
}

# SESSIONS
# The functional sessions of the flat timing, at SS and FF. Each sink is a
# register or macro clock pin of either level.
set errors {}
set arrivals {}
set fanouts {}
set ideal 0
set levels [flat_levels $work]
if { [dict exists $levels error] } {
  lappend errors [dict get $levels error]
} else {
  foreach corner $corners {
    foreach line [flat_session $levels func $corner $work] {
      switch -- [lindex $line 0] {
        error {
          lappend errors "$corner: [lindex $line 1]"
        }
        clocks {
          if { [lindex $line 1] ne "propagated" } {
            set ideal 1
          }
        }
        sink {
          lassign $line kind clock level arrival pin
          dict lappend arrivals [list $clock $corner] [list $arrival $pin $level]
        }
        fanout {
          dict set fanouts [lindex $line 1] $corner [lindex $line 2]
        }
        annotation {
          lassign $line kind count cell_pins examples
          if { $cell_pins > 0 } {
            lappend errors "$corner: $cell_pins cell pins drive nets without parasitics, for example [lindex $examples 0]"
          }
        }
      }
    }
  }
}
if { $ideal } {
  lappend errors "the clocks are ideal, so no tree was measured"
}

# Latest and earliest sink, and the mean arrival, of one list of sinks.
proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set total 0.0
  foreach sink $sorted {
    set total [expr { $total + [lindex $sink 0] }]
  }
  return [list [llength $sorted] [lindex $sorted end] [lindex $sorted 0] [expr { $total / [llength $sorted] }]]
}

# REPORT
set lines {}
if { $stage eq "tree" } {
  lappend lines "Clock trees of ddrc after the top's tree, measured flat"
} else {
  lappend lines "Clock trees of ddrc, measured flat"
}
lappend lines ""
if { [dict size $levels] && ![dict exists $levels error] } {
  foreach level {top copy} {
    lappend lines "Parasitics, [dict get $levels $level parasitics]"
  }
}
lappend lines ""
lappend lines "Insertion is the latest arrival of the rising clock edge at a register or"
lappend lines "macro clock pin, from the clock port, with the 5% late derate. The core"
lappend lines "clock reaches the registers of both copies through the copies' clock pins,"
lappend lines "so they count with the top's. Skew is the latest minus the earliest of"
lappend lines "these arrivals on one clock."
lappend lines [format "Limits: insertion %.0f ps and skew %.0f ps for each clock at SS and FF." $insertion_limit $skew_limit]
lappend lines ""
lappend lines [format "  %-10s %-6s %7s %11s %10s %10s %8s  %s" clock corner sinks insertion earliest skew fanout result]

foreach clock $clocks {
  foreach corner $corners {
    set key [list $clock $corner]
    if { $ideal || ![dict exists $arrivals $key] } {
      lappend lines [format "  %-10s %-6s %7s %11s %10s %10s %8s  %s" $clock $corner - - - - - FAIL]
      if { !$ideal } {
        lappend errors "$corner: no sink is clocked by $clock"
      }
      continue
    }
    lassign [spread [dict get $arrivals $key]] count late early mean
    lassign $late late late_pin
    lassign $early early early_pin
    set skew [expr { $late - $early }]
    set largest [expr { [dict exists $fanouts $clock $corner] ? [dict get $fanouts $clock $corner] : 0 }]
    set verdict PASS
    if { $late > $insertion_limit } {
      lappend errors [format "%s: %s insertion %.1f ps over %.0f ps, at %s" $corner $clock $late $insertion_limit $late_pin]
      set verdict FAIL
    }
    if { $skew > $skew_limit } {
      lappend errors [format "%s: %s skew %.1f ps over %.0f ps, %s to %s" $corner $clock $skew $skew_limit $early_pin $late_pin]
      set verdict FAIL
    }
    if { ![dict exists $fanouts $clock $corner] } {
      lappend errors "$corner: the $clock tree was not traced"
      set verdict FAIL
    } elseif { $largest > $fanout_limit } {
      lappend errors "$corner: $clock has a net with $largest loads, so its tree is not built"
      set verdict FAIL
    }
    lappend lines [format "  %-10s %-6s %7d %11.1f %10.1f %10.1f %8d  %s" $clock $corner $count $late $early $skew $largest $verdict]
  }
}
lappend lines ""

# The core clock by level, which shows how far the copies' branch is trimmed
# from the top's registers.
if { "clk_core" in $clocks && !$ideal } {
  lappend lines "clk_core by level"
  lappend lines ""
  lappend lines [format "  %-10s %-6s %7s %10s %10s %10s" level corner sinks latest earliest mean]
  foreach level {top u_copy_a u_copy_b} {
    foreach corner $corners {
      set sinks {}
      if { [dict exists $arrivals [list clk_core $corner]] } {
        foreach sink [dict get $arrivals [list clk_core $corner]] {
          if { [lindex $sink 2] eq $level } {
            lappend sinks $sink
          }
        }
      }
      if { [llength $sinks] == 0 } {
        lappend lines [format "  %-10s %-6s %7s %10s %10s %10s" $level $corner 0 - - -]
        lappend errors "$corner: no clk_core sink in $level"
        continue
      }
      lassign [spread $sinks] count late early mean
      lappend lines [format "  %-10s %-6s %7d %10.1f %10.1f %10.1f" $level $corner $count [lindex $late 0] [lindex $early 0] $mean]
    }
  }
  lappend lines ""
}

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
