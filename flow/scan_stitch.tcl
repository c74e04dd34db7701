# Chains are stitched by location once global placement has spread the
# flops: 16 on clk_core, cut into strips of equal count from west to east,
# and one for each lane clock. SDFH has only QN, so each chain inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Port that clocks a clock pin, through buffers, inverters and clock gates.
# Results are kept by net, since a clock net loads thousands of flops.
proc ddrc_clock_port {iterm} {
  global ddrc_clock_of_net
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set key [$net getName]
  if { [info exists ddrc_clock_of_net($key)] } {
    return $ddrc_clock_of_net($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  set driver [ddrc_driver $net]
  if { $port eq "" && $driver ne "" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set port [ddrc_clock_port [$inst findITerm CLK]]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set port [ddrc_clock_port [$inst findITerm A]]
    }
  }
  set ddrc_clock_of_net($key) $port
  return $port
}

proc ddrc_driver {net} {
  if { $net eq "NULL" } {
    return ""
  }
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      return $candidate
    }
  }
  return ""
}

# What drives a net, seen through buffers and inverters: a port name, a cell
# or "". A DFFHQN flop reaches its loads through an inverter on QN.
proc ddrc_source {net} {
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [ddrc_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc ddrc_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc ddrc_place_near {block inst bterm row_height} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [$box xCenter] [expr { [$core yMin] + $row_height }]
  $inst setPlacementStatus PLACED
}

# CLOCK DOMAINS OF ALL FLOPS
set domain {}
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  dict set domain [$inst getName] [ddrc_clock_port $clock_pin]
}

# SCAN FLOPS BY DOMAIN
# A flop fed straight from a reset pin or from a flop of another domain is a
# synchronizer's first stage. No chain may end there, because the scan
# output would then load it.
set members {}
set first_stage {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]} [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set clock [dict get $domain $name]
  if { $clock eq "" } {
    utl::error FLW 940 "No clock port found for scan flop $name"
  }
  lassign [$inst getLocation] x y
  dict lappend members $clock [list $x $y $inst]
  set source [ddrc_source [[$inst findITerm D] getNet]]
  if { $source eq "" } {
    continue
  }
  if { [$block findBTerm $source] ne "NULL" } {
    if { [string match rst_* $source] } {
      dict set first_stage $name 1
    }
  } elseif { [dict exists $domain [$source getName]] && [dict get $domain [$source getName]] ne $clock } {
    dict set first_stage $name 1
  }
}

# Serpentine order through a set of flops, in bands two rows tall.
proc ddrc_serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr { int($y / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Order of one chain: the flops that share a clock net (one clock gate's
# registers, or the ungated registers) stay together, each such group in
# serpentine order, and the groups follow each other in the serpentine order
# of their centres. The tree gives a group's registers nearly the same
# arrival, while neighbours under different gates can be 50 ps apart at FF
# (runs/copy-1.rst); so only the hops between groups can need hold repair.
proc ddrc_chain_order {flops band} {
  set groups {}
  foreach flop $flops {
    set inst [lindex $flop 2]
    set net [[$inst findITerm CLK] getNet]
    set key [expr { $net eq "NULL" ? "" : [$net getName] }]
    dict lappend groups $key $flop
  }
  set centres {}
  dict for {key members} $groups {
    set sx 0
    set sy 0
    foreach flop $members {
      incr sx [lindex $flop 0]
      incr sy [lindex $flop 1]
    }
    set n [llength $members]
    lappend centres [list [expr { $sx / $n }] [expr { $sy / $n }] $key]
  }
  set order {}
  foreach key [ddrc_serpentine $centres $band] {
    lappend order {*}[ddrc_serpentine [dict get $groups $key] $band]
  }
  return $order
}

# CHAINS
# DDRC_SCAN_CLOCK names the core clock port and DDRC_SCAN_LANES the lane
# clocks with a chain of their own; a hardened copy has one clock and no lanes.
set core_clock clk_core
if { [info exists ::env(DDRC_SCAN_CLOCK)] } {
  set core_clock $::env(DDRC_SCAN_CLOCK)
}
set lane_tags {l0 l1 ecc l2 l3}
if { [info exists ::env(DDRC_SCAN_LANES)] } {
  set lane_tags $::env(DDRC_SCAN_LANES)
}
set chains {}
set band [expr { 2 * $row_height }]
set core_flops [lsort -integer -index 0 [dict get $members $core_clock]]
set core_chains $::env(SCAN_CHAINS_CORE)
# The top's own core chains follow the copies' chains on the scan ports, so
# DDRC_SCAN_FIRST names the port of its first chain.
set first_port 0
if { [info exists ::env(DDRC_SCAN_FIRST)] } {
  set first_port $::env(DDRC_SCAN_FIRST)
}
set total [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  set port [expr { $first_port + $chain }]
  lappend chains "scan_in\[$port\]" "scan_out\[$port\]" \
    [ddrc_chain_order [lrange $core_flops $first $last] $band]
}
foreach lane $lane_tags {
  if { ![dict exists $members rclk_$lane] } {
    utl::error FLW 943 "No scan flops on rclk_$lane"
  }
  lappend chains scan_in_$lane scan_out_$lane \
    [ddrc_chain_order [dict get $members rclk_$lane] $band]
}
foreach clock [dict keys $members] {
  if { $clock ne $core_clock && $clock ni [lmap lane $lane_tags { string cat rclk_ $lane }] } {
    utl::error FLW 941 "Scan flops on $clock have no chain"
  }
}

# STITCHING
foreach {scan_in scan_out flops} $chains {
  set turns 0
  while { [dict exists $first_stage [[lindex $flops end] getName]] && $turns < [llength $flops] } {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    incr turns
  }
  if { $turns == [llength $flops] } {
    utl::error FLW 944 "Every flop of chain $scan_in is a synchronizer's first stage"
  }

  # Head: the scan input through its own port buffer. Names drop the bit's
  # brackets, which a top-level instance name can't keep through SPEF.
  set in_port [$block findBTerm $scan_in]
  set in_name [string map {[ _ ] ""} $scan_in]
  set in_buffer [odb::dbInst_create $block $buffer_master ${in_name}_buffer]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [ddrc_new_net $block ${in_name}_chain]
  [$in_buffer findITerm Y] connect $previous
  ddrc_place_near $block $in_buffer $in_port $row_height

  foreach flop $flops {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [ddrc_new_net $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  # Tail: the scan output was tied low in the RTL. Its tie cell goes, and a
  # port buffer drives the pin from the last flop.
  set out_port [$block findBTerm $scan_out]
  set out_net [$out_port getNet]
  set driver [ddrc_driver $out_net]
  set tie ""
  if { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set out_buffer [$driver getInst]
    set tie [ddrc_driver [[$out_buffer findITerm A] getNet]]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
  } else {
    set tie $driver
    if { $driver ne "" } {
      $driver disconnect
    }
    set out_name [string map {[ _ ] ""} $scan_out]
    set out_buffer [odb::dbInst_create $block $buffer_master ${out_name}_buffer]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    ddrc_place_near $block $out_buffer $out_port $row_height
  }
  if { $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] } {
    set tie_net [$tie getNet]
    if { $tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbInst_destroy [$tie getInst]
    }
  }
  utl::info FLW 942 "Scan chain $scan_in to $scan_out: [llength $flops] flops"
}
