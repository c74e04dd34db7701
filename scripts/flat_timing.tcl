source [file join [file dirname [info script]] flat_inputs.tcl]
set modes {func shift}
set report_file [env_value DDRC_REPORT build/reports/flat_timing.txt]
set work [env_value DDRC_FLAT_WORK build/checks/flat]

set errors {}
set results {}
set crossings {}
set annotation {}
set links {}
set clocks {}

# SESSIONS
# Both modes at SS and FF, one session each.
set levels [flat_levels $work]
if { [dict exists $levels error] } {
  lappend errors [dict get $levels error]
} else {
  foreach mode $modes {
    foreach corner $corners {
      foreach line [flat_session $levels $mode $corner $work] {
        set kind [lindex $line 0]
        switch -- $kind {
          error {
            lappend errors "$mode $corner: [lindex $line 1]"
          }
          link {
            dict set links [lindex $line 1] [lrange $line 2 end]
          }
          annotation {
            dict set annotation $corner [lrange $line 1 end]
          }
          clocks {
            dict set clocks $mode [lindex $line 1]
          }
          slack {
            lassign $line kind check worst total failing
            dict set results $mode $corner $check [list $worst $total $failing]
          }
          crossing {
            dict lappend crossings [list $mode $corner [lindex $line 1]] [lrange $line 2 end]
          }
        }
      }
    }
  }
}

# REPORT
set lines {}
lappend lines "Flat timing of ddrc across both levels"
lappend lines ""
if { [dict size $levels] && ![dict exists $levels error] } {
  foreach level {top copy} {
    lappend lines "Parasitics, [dict get $levels $level parasitics]"
  }
}
dict for {copy link} $links {
  lassign $link master cells
  lappend lines "$copy is linked to the $master netlist ($cells cells), not to its Liberty"
}
dict for {corner entry} $annotation {
  lassign $entry count cell_pins examples
  if { $count > $cell_pins } {
    lappend lines "At $corner, [expr { $count - $cell_pins }] input ports without loads have no parasitics."
  }
  if { $cell_pins > 0 } {
    lappend errors "at $corner, $cell_pins cell pins drive nets without parasitics, for example [join $examples {, }]"
  }
}
dict for {mode state} $clocks {
  if { $state eq "ideal" } {
    lappend lines "In $mode the clocks are ideal, because the trees are not built at this stage."
  }
}
lappend lines ""
lappend lines "Slack is the worst over every endpoint with the constraints of each mode,"
lappend lines "with clocks propagated through both levels once the trees are built. Hold"
lappend lines "paths are judged at SS and FF alike. Every figure must be 0 or more."
lappend lines ""
lappend lines [format "  %-6s %-6s %12s %14s %9s %12s %14s %9s  %s" mode corner "setup (ps)" "TNS (ps)" failing "hold (ps)" "TNS (ps)" failing result]
foreach mode $modes {
  foreach corner $corners {
    if { ![dict exists $results $mode $corner hold] } {
      lappend lines [format "  %-6s %-6s %12s %14s %9s %12s %14s %9s  %s" $mode $corner - - - - - - FAIL]
      lappend errors "$mode $corner: not timed"
      continue
    }
    set row [format "  %-6s %-6s" $mode $corner]
    set verdict PASS
    foreach check {setup hold} {
      lassign [dict get $results $mode $corner $check] worst total failing
      append row [format " %12.1f %14.1f %9d" $worst $total $failing]
      if { $worst < 0 } {
        set verdict FAIL
        lappend errors [format "%s %s: %s slack %.1f ps on %d endpoints" $mode $corner $check $worst $failing]
      }
    }
    lappend lines "$row  $verdict"
  }
}
lappend lines ""

lappend lines "Worst paths through the pins of each copy"
lappend lines ""
foreach mode $modes {
  foreach corner $corners {
    if { ![dict exists $results $mode $corner] } {
      continue
    }
    foreach check {setup hold} {
      foreach copy {u_copy_a u_copy_b} {
        set key [list $mode $corner $check]
        set rows {}
        if { [dict exists $crossings $key] } {
          foreach row [dict get $crossings $key] {
            if { [lindex $row 0] eq $copy } {
              lappend rows [lrange $row 1 end]
            }
          }
        }
        lappend lines "  $mode $corner $check, through $copy"
        if { [llength $rows] == 0 } {
          lappend lines "    no path"
        }
        foreach row $rows {
          lassign $row slack from to start end
          lappend lines [format "    %9.1f  %-8s to %-8s  %s -> %s" $slack $from $to $start $end]
        }
      }
    }
  }
}
lappend lines ""

foreach text $errors {
  lappend lines "FAIL $text"
}
if { [llength $errors] > 0 } {
  lappend lines "FLAT TIMING FAIL"
} else {
  lappend lines "FLAT TIMING PASS: setup and hold met in both modes at SS and FF"
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr { [llength $errors] > 0 }]
