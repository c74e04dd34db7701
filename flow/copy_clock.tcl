set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(DDRC_COPY_CLOCK_BUFFER)]
set delay_master [$db findMaster $::env(DDRC_COPY_CLOCK_DELAY)]
foreach master [list $buffer_master $delay_master] {
  if { $master eq "NULL" } {
    utl::error FLW 980 "No master for the copies' clock buffers"
  }
}

# PINS AND ROOT
# With the clock trunk, the driver and its branch from the port exist
# already, and delay buffers go between the branch and the driver.
set driver [$block findInst copy_clock_driver]
set pins {}
set root NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ddrc_copy" } {
    continue
  }
  lappend pins [$inst findITerm clk]
  if { $driver ne "NULL" } {
    continue
  }
  set property [odb::dbStringProperty_find $inst ddrc_clock_clk]
  if { $property eq "NULL" } {
    utl::error FLW 981 "[$inst getName]/clk was not taken off the tree"
  }
  set source [$property getValue]
  if { [lindex $source 0] ne "port" } {
    utl::error FLW 982 "The copies' clock must come from a port, not $source"
  }
  set root [[$block findBTerm [lindex $source 1]] getNet]
  odb::dbProperty_destroy $property
}
if { [llength $pins] != 2 } {
  utl::error FLW 983 "Expected two copy clock pins, found [llength $pins]"
}
lassign $pins pin_a pin_b

if { $driver ne "NULL" } {
  set root [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  set root_x $x
  set root_y $y
} else {
  # DRIVER ON THE CHANNEL'S CENTRE LINE
  set x [expr { ([[$pin_a getBBox] xCenter] + [[$pin_b getBBox] xCenter]) / 2 }]
  set y [expr { ([[$pin_a getBBox] yCenter] + [[$pin_b getBBox] yCenter]) / 2 }]
  set copy_net [odb::dbNet_create $block copy_clock]
  $copy_net setSigType CLOCK
  set driver [odb::dbInst_create $block $buffer_master copy_clock_driver]
  $driver setLocation [expr { $x - [$buffer_master getWidth] / 2 }] $y
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $copy_net
  foreach pin $pins {
    $pin connect $copy_net
  }

  # ROOT POSITION
  # The chain runs from the clock port to the driver, its buffers spread
  # evenly along the way.
  set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
  set root_x [$port_box xCenter]
  set root_y [$port_box yCenter]
}

# TRIM
# Arrivals are in the libraries' unit, ps.
# Each round adds one delay buffer and measures again, until the copies'
# pins reach the target.
proc ddrc_mean_top_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name $clocks] ne "clk_core" } {
      continue
    }
    # A clock gate stands ahead of its registers and is no sink.
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 984 "No clk_core register arrivals"
  }
  return [expr { $sum / $count }]
}

proc ddrc_wire_chain {block root chain driver} {
  set previous $root
  set index 0
  foreach inst $chain {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $previous
    incr index
    set net [$block findNet copy_clock_$index]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block copy_clock_$index]
      $net setSigType CLOCK
    }
    [$inst findITerm Y] disconnect
    [$inst findITerm Y] connect $net
    set previous $net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
}

set chain {}
set copy_a_name [[$pin_a getInst] getName]
for { set round 0 } { $round <= $::env(DDRC_COPY_CLOCK_MAX_DELAYS) } { incr round } {
  ddrc_wire_chain $block $root $chain $driver
  estimate_parasitics -placement
  set top [ddrc_mean_top_arrival]
  set pin_arrival [get_property [get_pins $copy_a_name/clk] arrival_max_rise]
  set target [expr { $top - $::env(DDRC_COPY_INSERTION) }]
  utl::info FLW 985 [format "Copy clock with %d delay buffers: pins at %.1f ps, target %.1f ps (top registers %.1f ps)" \
    [llength $chain] $pin_arrival $target $top]
  if { $pin_arrival >= $target - 10 } {
    break
  }

  # NEXT BUFFER
  set count [expr { [llength $chain] + 1 }]
  lappend chain [odb::dbInst_create $block $delay_master copy_clock_delay_$count]
  set step 0
  foreach buffer $chain {
    incr step
    set fraction [expr { double($step) / ($count + 1) }]
    $buffer setLocation [expr { round($root_x + ($x - $root_x) * $fraction) }] \
      [expr { round($root_y + ($y - $root_y) * $fraction) }]
    $buffer setPlacementStatus PLACED
  }
}
if { $pin_arrival < $target - 10 } {
  utl::warn FLW 986 [format "Copy clock pins at %.1f ps stay short of the target %.1f ps" $pin_arrival $target]
}
if { $pin_arrival > $target + 40 } {
  utl::warn FLW 987 [format "Copy clock pins at %.1f ps are late for the target %.1f ps" $pin_arrival $target]
}
detailed_placement
