set passed 0
set failed 0
set open 0

# A miss listed in signoff/pending as check_floorplan.NAME stays open: it is
# printed and counted, but does not fail the run. A listed check that passes
# fails, so the list never hides a fixed item.
set listed {}
if { [file exists signoff/pending] } {
  set pending [open signoff/pending]
  while { [gets $pending line] >= 0 } {
    if { [regexp {^check_floorplan\.(\w+)\s} $line -> name] } {
      lappend listed $name
    }
  }
  close $pending
}

proc verdict {name ok detail} {
  global passed failed open listed
  set is_listed [expr { [lsearch -exact $listed $name] >= 0 }]
  if { $ok && !$is_listed } {
    incr passed
    puts "PASS $name: $detail"
  } elseif { $ok } {
    incr failed
    puts "FAIL $name: passes but is still listed in signoff/pending: $detail"
  } elseif { $is_listed } {
    incr open
    puts "OPEN $name: $detail (listed in signoff/pending)"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# INPUTS
# The database comes from DDRC_PLACED unless one is loaded already, and the
# settings from DDRC_FLOW_CONFIG, by default the top's own. DDRC_LEVEL picks
# the targets of the top (ddrc) or of the hardened copy (ddrc_copy).
set level top
if { [info exists ::env(DDRC_LEVEL)] } {
  set level $::env(DDRC_LEVEL)
}
if { $level ni {top copy} } {
  error "DDRC_LEVEL is $level, neither top nor copy"
}
if { [ord::get_db_block] eq "NULL" } {
  read_db $::env(DDRC_PLACED)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set config_file flow/config.mk
if { [info exists ::env(DDRC_FLOW_CONFIG)] } {
  set config_file $::env(DDRC_FLOW_CONFIG)
}
set settings {}
set config [open $config_file]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if { ![dict exists $settings $name] } {
    return ""
  }
  return [dict get $settings $name]
}

proc microns {value} {
  global dbu
  return [expr { double($value) / $dbu }]
}

# ROUTING LAYERS
# The top routes on M2 to M7. The copy stays on M6 and below, so that the
# top can cross it on M7.
set top_layer [expr { $level eq "top" ? "M7" : "M6" }]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set layers_ok [expr { [setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq $top_layer }]
verdict routing_layers $layers_ok \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], M2 to $top_layer required"

set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [set opcode [$decoder next]] != 12 } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
      incr high_wires
      break
    }
  }
}
verdict signal_wires [expr { $high_wires == 0 }] "$high_wires signal nets with wires above $top_layer"

set high_supply 0
if { $level eq "copy" } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
          incr high_supply
        }
      }
    }
  }
  verdict supply_layers [expr { $high_supply == 0 }] "$high_supply supply shapes above $top_layer"
}

# OUTLINE AND UTILIZATION
# The top's core height is fixed by the stack of band, copies and channel,
# at about 2.5:1, and its utilization counts the copies' cells. The copy's
# outline is as high as the top's stack leaves it.
set core [$block getCoreArea]
set die [$block getDieArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set ratio [expr { $width / $height }]
if { $level eq "top" } {
  set target_height [setting DDRC_CORE_HEIGHT]
} else {
  set target_height [setting DDRC_COPY_HEIGHT]
}
# The copy's height is its outline's, the top's its core's.
set measured [expr { $level eq "top" ? $height : [microns [$die dy]] }]
verdict outline_height [expr { $target_height ne "" && abs($measured - $target_height) <= $row_height }] \
  [format "core %.2f x %.2f um, die %.2f um high, %s um required" $width $height [microns [$die dy]] $target_height]
if { $level eq "top" } {
  set die_area [expr { [microns [$die dx]] * [microns [$die dy]] }]
  verdict aspect_ratio [expr { abs($ratio - 2.5) <= 0.15 }] [format "core %.2f:1 against about 2.5:1" $ratio]
  verdict die_area [expr { $die_area <= 54000 }] [format "die %.0f um2, at most 54,000 um2" $die_area]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master getName] eq "ddrc_copy" } {
    lappend copies $inst
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set copy_area 0.0
if { $level eq "top" } {
  set copy_db [odb::dbDatabase_create]
  odb::read_db $copy_db $::env(DDRC_COPY_FLOORPLAN_DB)
  set copy_block [[$copy_db getChip] getBlock]
  set copy_dbu [$copy_block getDbUnitsPerMicron]
  foreach inst [$copy_block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      continue
    }
    set copy_area [expr { $copy_area + double([$master getWidth]) * [$master getHeight] / $copy_dbu / $copy_dbu }]
  }
  odb::dbDatabase_destroy $copy_db
  set target [setting DDRC_UTILIZATION]
} else {
  set target [setting DDRC_COPY_UTILIZATION]
}
set used [expr { $cell_area + $macro_area + [llength $copies] * $copy_area }]
set utilization [expr { 100.0 * $used / ($width * $height) }]
verdict utilization [expr { $target ne "" && $utilization >= $target - 2 && $utilization <= $target + 8 }] \
  [format "%.1f%% of the core, %s%% at the floorplan and at most 8 points of growth" $utilization $target]

if { $level eq "top" } {
  # MACROS
  set counts {}
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  verdict macro_count [expr { [dict get $counts fakeregfile_64x64] == 5 && [dict get $counts fakeregfile_128x64] == 5 }] \
    "RX and WB macros: $counts"

  set bad_orient {}
  set outside {}
  foreach inst $macros {
    if { [$inst getOrient] ni {R0 MX MY} } {
      lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend outside [$inst getName]
    }
  }
  verdict macro_orientation [expr { [llength $bad_orient] == 0 }] "rotated: [expr { [llength $bad_orient] ? $bad_orient : {none} }]"
  verdict macro_inside [expr { [llength $outside] == 0 }] "outside the core: [expr { [llength $outside] ? $outside : {none} }]"

  # KEEP-OUTS
  # No row and no cell may come within the halo of a macro.
  set halo [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
  set keepouts {}
  foreach inst [concat $macros $copies] {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }] [$inst getName]]
  }
  proc overlaps {box keepout} {
    lassign $keepout x0 y0 x1 y1
    return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if { [overlaps $box $keepout] } {
        incr intruders
      }
    }
  }
  set row_intrusions 0
  foreach row [$block getRows] {
    foreach keepout $keepouts {
      if { [overlaps [$row getBBox] $keepout] } {
        incr row_intrusions
      }
    }
  }
  verdict macro_keepout [expr { $halo > 0 && $intruders == 0 && $row_intrusions == 0 }] \
    [format "halo %.2f um, %d cells and %d rows inside it" [microns $halo] $intruders $row_intrusions]
}

# COPIES
# Copy A stands at R0 on the south band and copy B mirrored (MX) above it,
# at the same x, with the compare channel between them, so every copy pin
# faces its twin across the channel.
if { $level eq "top" } {
  set found {}
  foreach inst $copies {
    dict set found [$inst getName] $inst
  }
  if { [lsort [dict keys $found]] ne {u_copy_a u_copy_b} } {
    verdict copy_placement 0 "copy instances: [dict keys $found], u_copy_a and u_copy_b required"
  } else {
    set copy_a [dict get $found u_copy_a]
    set copy_b [dict get $found u_copy_b]
    set box_a [$copy_a getBBox]
    set box_b [$copy_b getBBox]
    set channel [microns [expr { [$box_b yMin] - [$box_a yMax] }]]
    set band [microns [expr { [$box_a yMin] - [$core yMin] }]]
    set ok [expr { [$copy_a getOrient] eq "R0" && [$copy_b getOrient] eq "MX"
                   && [$box_a xMin] == [$box_b xMin] && [$copy_a isFixed] && [$copy_b isFixed]
                   && $channel >= [setting DDRC_CHANNEL] - 0.01 && [$box_b yMax] <= [$core yMax] }]
    verdict copy_placement $ok [format "A %s at (%.3f, %.3f), B %s at (%.3f, %.3f), band %.2f um, channel %.2f um, %s um required" \
      [$copy_a getOrient] [microns [$box_a xMin]] [microns [$box_a yMin]] \
      [$copy_b getOrient] [microns [$box_b xMin]] [microns [$box_b yMin]] $band $channel [setting DDRC_CHANNEL]]

    # Density of the band under copy A and of the channel, from the cells
    # placed in them.
    foreach {name x0 y0 x1 y1} [list band [$box_a xMin] [$core yMin] [$box_a xMax] [$box_a yMin] \
                                     channel [$box_a xMin] [$box_a yMax] [$box_a xMax] [$box_b yMin]] {
      set area 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master isBlock] || ![$inst isPlaced] } {
          continue
        }
        lassign [$inst getLocation] x y
        if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
          set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
        }
      }
      set region [expr { [microns [expr { $x1 - $x0 }]] * [microns [expr { $y1 - $y0 }]] }]
      puts [format "INFO %s: %.0f um2 of cells in %.0f um2, %.1f%%" $name $area $region [expr { 100.0 * $area / $region }]]
    }
  }
}

# PINS
# The order expected at the top is the specification's, written out on its own.
if { $level eq "top" } {
  set groups {}
  foreach lane {l0 l1 ecc l2 l3} {
    lappend groups lane_$lane rclk_$lane [list rclk_$lane rst_${lane}_n dfi_rddata_$lane \
      dfi_rddata_valid_$lane dfi_wrdata_$lane dfi_wrdata_en_$lane scan_in_$lane scan_out_$lane]
  }
  lappend groups command {} {rst_core_n dfi_address_p? dfi_cs_n_p? dfi_rddata_en_p?
    dfi_reset_n dfi_init_start dfi_ctrlupd_req dfi_phyupd_ack dfi_dram_clk_disable
    dfi_init_complete dfi_ctrlupd_ack dfi_phyupd_req dfi_phyupd_type}
  lappend groups axi_aw {} {axi_aw*} axi_w {} {axi_w*} axi_b clk_core {axi_b* clk_core} axi_ar {} {axi_ar*} axi_r {} {axi_r*}
  lappend groups register {} {reg_*}
  lappend groups test {} {test_mode scan_en scan_in scan_out}

  set pins {}
  set off_edge {}
  set bad_layer {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED} } {
      lappend off_edge "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if { [$box yMin] != [$die yMin] } {
      lappend off_edge $name
    }
    if { [[$box getTechLayer] getName] ni {M3 M5 M7} } {
      lappend bad_layer "$name [[$box getTechLayer] getName]"
    }
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> bus bit
    lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $name $bus $bit]
  }
  verdict pins_south [expr { [llength $off_edge] == 0 }] \
    "[llength $pins] pins, off the south edge: [expr { [llength $off_edge] ? [lrange $off_edge 0 9] : {none} }]"
  verdict pin_layers [expr { [llength $bad_layer] == 0 }] \
    "pins outside M3, M5, M7: [expr { [llength $bad_layer] ? [lrange $bad_layer 0 9] : {none} }]"

  # West to east, every pin's group must come at or after the previous one's.
  set pins [lsort -integer -index 0 $pins]
  set group_names {}
  foreach {group clock patterns} $groups {
    lappend group_names $group
  }
  set order_errors {}
  set members {}
  set last_rank -1
  foreach pin $pins {
    lassign $pin x name bus bit
    set rank -1
    set index 0
    foreach {group clock patterns} $groups {
      foreach pattern $patterns {
        if { [string match $pattern $bus] } {
          set rank $index
        }
      }
      if { $rank >= 0 } {
        break
      }
      incr index
    }
    if { $rank < 0 } {
      lappend order_errors "$name in no group"
      continue
    }
    if { $rank < $last_rank } {
      lappend order_errors "$name of [lindex $group_names $rank] after [lindex $group_names $last_rank]"
    }
    set last_rank [expr { max($last_rank, $rank) }]
    dict lappend members [lindex $group_names $rank] [list $x $name $bus $bit]
  }
  verdict pin_group_order [expr { [llength $order_errors] == 0 }] \
    "groups west to east [join $group_names {, }]: [expr { [llength $order_errors] ? [lrange $order_errors 0 9] : {in order} }]"

  set descending {}
  set buses {}
  foreach pin $pins {
    lassign $pin x name bus bit
    if { $bit ne "" } {
      dict lappend buses $bus [list $bit $x]
    }
  }
  dict for {bus bits} $buses {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
      if { $previous ne "" && [lindex $entry 1] <= $previous } {
        lappend descending $bus
        break
      }
      set previous [lindex $entry 1]
    }
  }
  verdict pin_bit_order [expr { [llength $descending] == 0 }] \
    "buses not ascending west to east: [expr { [llength $descending] ? $descending : {none} }]"

  set off_center {}
  foreach {group clock patterns} $groups {
    if { $clock eq "" || ![dict exists $members $group] } {
      continue
    }
    set names [lmap entry [dict get $members $group] { lindex $entry 1 }]
    set position [lsearch -exact $names $clock]
    set middle [expr { ([llength $names] - 1) / 2.0 }]
    if { $position < 0 || abs($position - $middle) > 1 } {
      lappend off_center "$clock at $position of [llength $names]"
    }
  }
  verdict clock_pins_centered [expr { [llength $off_center] == 0 }] \
    "clocks off the middle of their group: [expr { [llength $off_center] ? $off_center : {none} }]"
} else {
  # Every copy pin sits on the north edge, which faces the channel, on M3 or
  # M5, with the clock pin in the middle of the edge.
  set pins {}
  set off_edge {}
  set bad_layer {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED} } {
      lappend off_edge "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if { [$box yMax] != [$die yMax] } {
      lappend off_edge $name
    }
    if { [[$box getTechLayer] getName] ni {M3 M5} } {
      lappend bad_layer "$name [[$box getTechLayer] getName]"
    }
    lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $name]
  }
  verdict pins_north [expr { [llength $off_edge] == 0 }] \
    "[llength $pins] pins, off the north edge: [expr { [llength $off_edge] ? [lrange $off_edge 0 9] : {none} }]"
  verdict pin_layers [expr { [llength $bad_layer] == 0 }] \
    "pins outside M3, M5: [expr { [llength $bad_layer] ? [lrange $bad_layer 0 9] : {none} }]"
  set names [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]
  set position [lsearch -exact $names clk]
  set middle [expr { ([llength $names] - 1) / 2.0 }]
  verdict clock_pin_centered [expr { $position >= 0 && abs($position - $middle) <= 1 }] \
    "clk is pin $position of [llength $names]"
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers to the SI pins,
# and from each flop's QN on to the next.
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set key [$net getName]
  if { [info exists clock_of_net($key)] } {
    return $clock_of_net($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  if { $port eq "" } {
    foreach candidate [$net getITerms] {
      if { ![$candidate isOutputSignal] } {
        continue
      }
      set driver [$candidate getInst]
      set master [[$driver getMaster] getName]
      if { [string match ICG* $master] } {
        set port [clock_port [$driver findITerm CLK]]
      } elseif { [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master] } {
        set port [clock_port [$driver findITerm A]]
      }
      break
    }
  }
  set clock_of_net($key) $port
  return $port
}

# What drives a net, seen through buffers: a port name, a cell or "".
proc data_source {net} {
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          return $inst
        }
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and scan output ports reached from a net through buffers.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst]
      } elseif { $master eq "ddrc_copy" && [string match scan_in* [[$iterm getMTerm] getName]] } {
        lappend found [list copy "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] $inst
    if { [[$inst findITerm SI] getNet] ne "NULL" } {
      incr stitched
    }
  }
}

if { $stitched == 0 } {
  puts "INFO scan: [dict size $scan_flops] scan flops, chains not stitched yet"
} else {
  # The top's own core chains follow the ten that run through the copies.
  set chains {}
  if { $level eq "top" } {
    for { set index 10 } { $index < 16 } { incr index } {
      lappend chains "scan_in\[$index\]" "scan_out\[$index\]" clk_core
    }
    foreach lane {l0 l1 ecc l2 l3} {
      lappend chains scan_in_$lane scan_out_$lane rclk_$lane
    }
  } else {
    for { set index 0 } { $index < 5 } { incr index } {
      lappend chains "scan_in\[$index\]" "scan_out\[$index\]" clk
    }
  }
  set chain_errors {}
  set covered 0
  set lengths {}
  foreach {scan_in scan_out clock} $chains {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set last ""
    while { 1 } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        lappend chain_errors "$scan_in: [llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind target
      if { $kind eq "port" } {
        if { $target ne $scan_out } {
          lappend chain_errors "$scan_in ends at $target"
        }
        break
      }
      incr length
      if { [clock_port [$target findITerm CLK]] ne $clock } {
        lappend chain_errors "$scan_in: [$target getName] not on $clock"
        break
      }
      set last $target
      set net [[$target findITerm QN] getNet]
      if { $length > [dict size $scan_flops] } {
        lappend chain_errors "$scan_in loops"
        break
      }
    }
    incr covered $length
    lappend lengths $length

    # A chain must not end on a synchronizer's first stage, which is fed
    # from a reset pin or from a flop of another clock.
    if { $last ne "" } {
      set source [data_source [[$last findITerm D] getNet]]
      if { [$block findBTerm $source] ne "NULL" } {
        if { [string match rst_* $source] } {
          lappend chain_errors "$scan_in ends on [$last getName], fed from $source"
        }
      } elseif { $source ne "" && [regexp {^(DFF|SDF)} [[$source getMaster] getName]]
                 && [clock_port [$source findITerm CLK]] ne $clock } {
        lappend chain_errors "$scan_in ends on [$last getName], a synchronizer's first stage"
      }
    }
  }
  verdict scan_chains [expr { [llength $chain_errors] == 0 }] \
    "[llength $lengths] chains of lengths $lengths: [expr { [llength $chain_errors] ? [lrange $chain_errors 0 9] : {each on one clock} }]"

  # Chains 0 to 4 run through copy A and 5 to 9 through copy B, from the
  # top's scan input to the copy's and back from the copy's scan output.
  if { $level eq "top" } {
    set joins {}
    for { set index 0 } { $index < 10 } { incr index } {
      set copy [expr { $index < 5 ? "u_copy_a" : "u_copy_b" }]
      set pin [expr { $index % 5 }]
      set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
      if { $loads ne [list [list copy "$copy/scan_in\[$pin\]"]] } {
        lappend joins "scan_in\[$index\] reaches $loads"
      }
      set iterm [[$block findInst $copy] findITerm "scan_out\[$pin\]"]
      set loads [expr { [$iterm getNet] eq "NULL" ? {} : [scan_loads [$iterm getNet]] }]
      if { $loads ne [list [list port "scan_out\[$index\]"]] } {
        lappend joins "$copy/scan_out\[$pin\] reaches $loads"
      }
    }
    verdict scan_copies [expr { [llength $joins] == 0 }] \
      "chains 0 to 9 through the copies: [expr { [llength $joins] ? [lrange $joins 0 9] : {joined} }]"
  }
  verdict scan_coverage [expr { $covered == [dict size $scan_flops] }] \
    "$covered of [dict size $scan_flops] scan flops on a chain"
}

puts "check_floorplan: $passed passed, $failed failed, $open open"
if { $failed > 0 } {
  exit 1
}
