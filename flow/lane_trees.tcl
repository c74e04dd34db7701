# LANE CLOCK TREES (sourced by cts_post.tcl)
# Lane read data is timed against its lane clock at the pin with an 80 ps
# minimum input delay, so every picosecond of lane tree insertion is lost
# from hold. The tree builder gave each lane four levels (151 ps at FF) and
# hold repair could not mend the capture registers. Each lane tree is
# replaced here by two SLVT buffers in parallel, each at the centroid of
# half of the lane's sinks. The tree builder's dummy loads on these nets are
# removed.
set block [ord::get_db_block]

proc ddrc_flatten_tree {root master count prefix} {
  set block [ord::get_db_block]

  # Sinks, tree buffers and dummy loads
  set sinks {}
  set buffers {}
  set dummies {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          lappend outputs [$pin getNet]
        }
      }
      set name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $name] && [llength $outputs] == 0 } {
        lappend dummies $inst
      } elseif { [string match BUF* $name] } {
        lappend buffers $inst
        lappend queue {*}$outputs
      } else {
        set loc [$inst getLocation]
        lappend sinks [list $iterm [lindex $loc 0] [lindex $loc 1]]
      }
    }
  }

  # Old tree removed
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst [concat $buffers $dummies] {
    set net "NULL"
    if { [lsearch $buffers $inst] >= 0 } {
      set net [[$inst findITerm Y] getNet]
    }
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && $net ne $root } {
      odb::dbNet_destroy $net
    }
  }

  # Sinks straight on the root
  if { $master eq "" } {
    foreach sink $sinks {
      [lindex $sink 0] connect $root
    }
    utl::info FLW 961 "[$root getName]: [llength $buffers] tree buffers and [llength $dummies] dummy loads removed for [llength $sinks] sinks."
    return [lmap sink $sinks {lindex $sink 0}]
  }

  # New buffers by location
  set size [expr { ([llength $sinks] + $count - 1) / $count }]
  set k 0
  foreach group [ddrc_icg_groups $sinks $size] {
    set buffer [odb::dbInst_create $block $master ${prefix}_$k]
    [$buffer findITerm A] connect $root
    set leaf [odb::dbNet_create $block ${prefix}_leaf$k]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    set sx 0
    set sy 0
    foreach sink $group {
      [lindex $sink 0] connect $leaf
      incr sx [lindex $sink 1]
      incr sy [lindex $sink 2]
    }
    set n [llength $group]
    $buffer setOrient R0
    $buffer setLocation [expr { $sx / $n }] [expr { $sy / $n }]
    $buffer setPlacementStatus PLACED
    incr k
  }
  utl::info FLW 961 "[$root getName]: [llength $buffers] tree buffers and [llength $dummies] dummy loads replaced by $k buffers for [llength $sinks] sinks."
  return [lmap sink $sinks {lindex $sink 0}]
}

set lane_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach lane {l0 l1 ecc l2 l3} {
  set root [[$block findBTerm rclk_$lane] getNet]
  foreach sink [ddrc_flatten_tree $root $lane_master 2 lane_clkbuf_$lane] {
    set inst [$sink getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    # The lane's clock gate hangs on the pin beside the two buffers and
    # drives its registers itself, so they see about the same insertion.
    $sink disconnect
    $sink connect $root
    $inst swapMaster $gate_master
    ddrc_flatten_tree [[$inst findITerm GCLK] getNet] "" 0 ""
  }
}
