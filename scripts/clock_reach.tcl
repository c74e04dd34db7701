# Reach of the clock nets of one database: for every net of signal type
# CLOCK, the largest Manhattan distance from its driver to a sink, in um.
# Prints the distribution and the farthest nets.
#   DB  database
# Used for the clock gate span trial (runs/top-route-5.rst).
read_db $::env(DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reaches {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if { [$iterm isOutputSignal] } {
      set driver [list $x $y [[$iterm getInst] getName]]
    } else {
      lappend sinks [list $x $y [[$iterm getInst] getName]]
    }
  }
  if { $driver eq "" || [llength $sinks] == 0 } {
    continue
  }
  lassign $driver dx dy dname
  set far 0
  set farname ""
  foreach sink $sinks {
    lassign $sink sx sy sname
    set d [expr { abs($sx - $dx) + abs($sy - $dy) }]
    if { $d > $far } {
      set far $d
      set farname $sname
    }
  }
  lappend reaches [list [expr { $far / double($unit) }] [$net getName] $dname $farname [llength $sinks]]
}
set reaches [lsort -real -decreasing -index 0 $reaches]
set bins {0 0 0 0 0}
foreach r $reaches {
  set d [lindex $r 0]
  set b [expr { $d < 20 ? 0 : $d < 40 ? 1 : $d < 60 ? 2 : $d < 100 ? 3 : 4 }]
  lset bins $b [expr { [lindex $bins $b] + 1 }]
}
puts "clock nets [llength $reaches]: reach under 20 um [lindex $bins 0], 20 to 40 [lindex $bins 1], 40 to 60 [lindex $bins 2], 60 to 100 [lindex $bins 3], 100 and over [lindex $bins 4]"
foreach r [lrange $reaches 0 14] {
  puts [format "  %7.1f um  %-40s driver %-36s to %s (%d sinks)" {*}$r]
}
