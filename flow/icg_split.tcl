# CLOCK GATE SPLITTING (sourced by cts_pre.tcl)
# Synthesis gives one clock gate to each enable, so a few ICGx1 cells carry
# hundreds of registers (up to 386) while most carry under eight. The tree
# builder treats each gate as one sink and builds the tree below it apart, so
# the deep trees under the large gates came out up to 360 ps later than the
# registers next to the root (runs/cts-1.rst). Each gate with more than
# DDRC_ICG_MAX_SINKS sinks is cloned here: its sinks are cut into groups by
# median bisection along the longer side of their bounding box, and every
# group after the first gets a copy of the gate, on the same clock, enable and
# test enable, placed at the group's centroid (legalized after the tree).
# The function is unchanged: every clone computes the same gated clock.

proc ddrc_icg_groups {sinks cap} {
  # sinks: list of {iterm x y}
  if { [llength $sinks] <= $cap } {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
  set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [ddrc_icg_groups [lrange $sorted 0 [expr { $half - 1 }]] $cap] \
                 [ddrc_icg_groups [lrange $sorted $half end] $cap]]
}

proc ddrc_split_clock_gates {cap} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set split 0
  set added 0
  foreach gate $gates {
    set gclk [$gate findITerm GCLK]
    set net [$gclk getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set loc [[$iterm getInst] getLocation]
      lappend sinks [list $iterm [lindex $loc 0] [lindex $loc 1]]
    }
    if { [llength $sinks] <= $cap } {
      continue
    }
    incr split
    set groups [ddrc_icg_groups $sinks $cap]
    set master [$gate getMaster]
    set k 0
    foreach group [lrange $groups 1 end] {
      incr k
      set name "[$gate getName]_split$k"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set from [[$gate findITerm $pin] getNet]
        if { $from ne "NULL" } {
          [$clone findITerm $pin] connect $from
        }
      }
      set out [odb::dbNet_create $block "[$net getName]_split$k"]
      [$clone findITerm GCLK] connect $out
      set sx 0
      set sy 0
      foreach s $group {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $out
        incr sx [lindex $s 1]
        incr sy [lindex $s 2]
      }
      set n [llength $group]
      $clone setOrient R0
      $clone setLocation [expr { $sx / $n }] [expr { $sy / $n }]
      $clone setPlacementStatus PLACED
      incr added
    }
    # The original gate moves to the centroid of the group it keeps.
    set sx 0
    set sy 0
    foreach s [lindex $groups 0] {
      incr sx [lindex $s 1]
      incr sy [lindex $s 2]
    }
    set n [llength [lindex $groups 0]]
    $gate setLocation [expr { $sx / $n }] [expr { $sy / $n }]
  }
  utl::info FLW 960 "Split $split clock gates over $cap sinks, added $added clones."
}

if { [info exists ::env(DDRC_ICG_MAX_SINKS)] && $::env(DDRC_ICG_MAX_SINKS) > 0 } {
  ddrc_split_clock_gates $::env(DDRC_ICG_MAX_SINKS)
}
