set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(DDRC_TRUNK_BUFFER)]
set gate_master [$db findMaster $::env(DDRC_TRUNK_ICG_MASTER)]
foreach master [list $trunk_master $gate_master] {
  if { $master eq "NULL" } {
    utl::error FLW 970 "No master for the clock trunk"
  }
}
set ::ddrc_trunk_spacing [expr { round($::env(DDRC_TRUNK_SPACING) * $dbu) }]

# LEGAL CLONES
# The gate split leaves its clones at their groups' centroids, some of them
# inside copy A. Taps are placed from the legal positions.
detailed_placement

# COPIES
# No cell may stand inside a copy, so the trunk crosses copy A without a
# repeater. The lower copy is A.
set copies {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ddrc_copy" } {
    lappend copies [list $inst [[$inst getBBox] yMin]]
  }
}
if { [llength $copies] != 2 } {
  utl::error FLW 971 "Expected two copies, found [llength $copies]"
}
set copies [lmap entry [lsort -integer -index 1 $copies] {lindex $entry 0}]
set ::ddrc_copy_boxes [lmap inst $copies {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc ddrc_trunk_region {x y} {
  lassign [lindex $::ddrc_copy_boxes 0] x0 lower_y0 - lower_y1
  lassign [lindex $::ddrc_copy_boxes 1] - upper_y0
  if { $x < $x0 } {
    return west
  }
  if { $y < $lower_y0 } {
    return band
  }
  if { $y < $upper_y0 } {
    return channel
  }
  return north
}

# Any point inside a copy moves down to the copy's lower edge, where the
# crossing starts.
proc ddrc_trunk_legal {x y} {
  foreach box $::ddrc_copy_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return [list $x [expr { $y0 - 2000 }]]
    }
  }
  return [list $x $y]
}

proc ddrc_trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  lassign [ddrc_trunk_legal $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  if { $input ne "NULL" } {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Repeaters at even steps of at most about DDRC_TRUNK_SPACING along an L
# from the driver's output net, horizontal first. The net at the far end is
# returned for the buffer that stands there. Repeaters that would stand in
# the same place, as on a copy crossing, are merged.
proc ddrc_trunk_path {prefix master input x0 y0 x1 y1} {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set steps [expr { max(1, round(double($length) / $::ddrc_trunk_spacing)) }]
  set points {}
  for { set k 1 } { $k < $steps } { incr k } {
    set d [expr { $length * $k / $steps }]
    if { $d <= abs($x1 - $x0) } {
      set x [expr { $x0 + ($x1 > $x0 ? $d : -$d) }]
      set y $y0
    } else {
      set x $x1
      set rest [expr { $d - abs($x1 - $x0) }]
      set y [expr { $y0 + ($y1 > $y0 ? $rest : -$rest) }]
    }
    set point [ddrc_trunk_legal $x $y]
    if { [llength $points] == 0 || $point ne [lindex $points end] } {
      lappend points $point
    }
  }
  set net $input
  set index 0
  foreach point $points {
    set inst [ddrc_trunk_buffer ${prefix}_$index $master {*}$point $net]
    set net [[$inst findITerm Y] getNet]
    incr index
  }
  return $net
}

proc ddrc_centroid {members} {
  set sx 0
  set sy 0
  foreach member $members {
    set sx [expr { $sx + [lindex $member 1] }]
    set sy [expr { $sy + [lindex $member 2] }]
  }
  set count [llength $members]
  return [list [expr { $sx / $count }] [expr { $sy / $count }]]
}

# SINKS
# After the macro and copy pins are taken off, the port's net carries the
# registers and the clock gates of clk_core. The gates drive their registers
# without a tree below them, so they get a stronger master.
set root [[$block findBTerm clk_core] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set kind registers
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set kind gates
    $inst swapMaster $gate_master
  }
  dict lappend sinks [list [ddrc_trunk_region $x $y] $kind] [list $iterm $x $y]
}

# TAPS
# Register taps get a tree from the tree builder. Gate taps drive their
# gates directly, and each gate's own net gets a tree: driven straight from
# the gate, a register 60 ps of wire away saw a slew of 215 ps.
set caps [dict create registers $::env(DDRC_TRUNK_TAP_REGISTERS) gates $::env(DDRC_TRUNK_TAP_GATES)]
set taps {}
set tap_nets {}
set count 0
dict for {key members} $sinks {
  lassign $key region kind
  foreach group [ddrc_icg_groups $members [dict get $caps $kind]] {
    set tap [ddrc_trunk_buffer clock_tap_$count $trunk_master {*}[ddrc_centroid $group] NULL]
    set net [[$tap findITerm Y] getNet]
    foreach member $group {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    lassign [$tap getLocation] x y
    dict lappend taps $region [list $tap $x $y]
    if { $kind eq "registers" } {
      lappend tap_nets [$net getName]
    } else {
      # The tree builder finds no net whose name holds a hierarchy
      # separator (CTS-0056), so the gates' nets are renamed.
      foreach member $group {
        set gated [[[lindex $member 0] getInst] findITerm GCLK]
        if { [$gated getNet] ne "NULL" } {
          [$gated getNet] rename clock_gated_[llength $tap_nets]
          lappend tap_nets [[$gated getNet] getName]
        }
      }
    }
    incr count
  }
}
utl::info FLW 972 "Clock trunk: $count taps, [llength $tap_nets] nets for the tree builder"

# BRANCHES
# Within each region the taps are grouped by bisection, and each group's
# buffer stands at its members' centroid, up to one root for the region.
# A root placed instead where the trunk enters the region drove eight long
# branches from one net, and the far taps came 50 ps later.
set fanout $::env(DDRC_TRUNK_FANOUT)
set region_roots {}
set count 0
dict for {region nodes} $taps {
  set level {}
  while { [llength $level] != 1 } {
    set groups [list $nodes]
    if { [llength $nodes] > $fanout } {
      set groups [ddrc_icg_groups $nodes $fanout]
    }
    set level {}
    foreach group $groups {
      set branch [ddrc_trunk_buffer clock_branch_$count $trunk_master {*}[ddrc_centroid $group] NULL]
      set net [[$branch findITerm Y] getNet]
      foreach member $group {
        [[lindex $member 0] findITerm A] connect $net
      }
      lassign [$branch getLocation] x y
      lappend level [list $branch $x $y]
      incr count
    }
    set nodes $level
  }
  lappend region_roots [lindex $level 0]
}

# ROOT
# The port drives two buffers beside it: the copies' branch and the top's
# trunk, so that the copies' pins see no load of the top's.
set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [$port_box xCenter]
set root_y [expr { max([$port_box yCenter], [$core yMin]) }]
set top_root [ddrc_trunk_buffer clock_root $trunk_master $root_x $root_y $root]
set top_net [[$top_root findITerm Y] getNet]
foreach node $region_roots {
  lassign $node inst x y
  set region [ddrc_trunk_region $x $y]
  [$inst findITerm A] connect [ddrc_trunk_path clock_feed_$region $trunk_master $top_net $root_x $root_y $x $y]
}

# COPY BRANCH
# One driver on the channel's centre line between the copies' pins, reached
# from the port by the shortest repeated path. The copy clock step after the
# tree may add delay ahead of the driver.
set pins {}
foreach inst $copies {
  set property [odb::dbStringProperty_find $inst ddrc_clock_clk]
  if { $property ne "NULL" } {
    odb::dbProperty_destroy $property
  }
  lappend pins [$inst findITerm clk]
}
lassign $pins pin_a pin_b
set driver_x [expr { ([[$pin_a getBBox] xCenter] + [[$pin_b getBBox] xCenter]) / 2 }]
set driver_y [expr { ([[$pin_a getBBox] yCenter] + [[$pin_b getBBox] yCenter]) / 2 }]
set copy_root [ddrc_trunk_buffer copy_clock_root $trunk_master [expr { $root_x + 1000 }] $root_y $root]
set buffer_master [$db findMaster $::env(DDRC_COPY_CLOCK_BUFFER)]
set feed [ddrc_trunk_path copy_clock_feed $trunk_master [[$copy_root findITerm Y] getNet] \
  $root_x $root_y $driver_x $driver_y]
set driver [ddrc_trunk_buffer copy_clock_driver $buffer_master \
  [expr { $driver_x - [$buffer_master getWidth] / 2 }] $driver_y $feed]
set copy_net [[$driver findITerm Y] getNet]
$copy_net rename copy_clock
foreach pin $pins {
  $pin connect $copy_net
}

# TREE BUILDER NETS
# Only the register taps, the gates' nets and the lane clocks get a tree.
# The lane trees are replaced after it as before.
foreach bterm [$block getBTerms] {
  if { [string match rclk_* [$bterm getName]] } {
    lappend tap_nets [[$bterm getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tap_nets]
