# PIN GROUPS
# Groups run west to east. Each entry names its centered clock, if any, and
# the port names in their order, where a pattern takes its matches
# alphabetically and every bus runs from bit 0.
proc ddrc_pin_groups {} {
  set groups {}
  foreach lane {l0 l1 ecc l2 l3} {
    lappend groups lane_$lane rclk_$lane [list rclk_$lane rst_${lane}_n \
      dfi_rddata_$lane dfi_rddata_valid_$lane dfi_wrdata_$lane dfi_wrdata_en_$lane \
      scan_in_$lane scan_out_$lane]
  }
  lappend groups command {} {rst_core_n dfi_address_p* dfi_cs_n_p*
    dfi_rddata_en_p* dfi_reset_n dfi_init_start dfi_ctrlupd_req dfi_phyupd_ack
    dfi_dram_clk_disable dfi_init_complete dfi_ctrlupd_ack dfi_phyupd_req dfi_phyupd_type}
  lappend groups axi_aw {} axi_aw* axi_w {} axi_w* axi_b clk_core {axi_b* clk_core} axi_ar {} axi_ar* axi_r {} axi_r*
  lappend groups register {} reg_*
  lappend groups test {} {test_mode scan_en scan_in scan_out}
  return $groups
}

# Port name split into bus name and bit, -1 for a scalar.
proc ddrc_pin_bit {name} {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    return [list $bus $bit]
  }
  return [list $name -1]
}

# {group {pin ...} ...} with every block pin in exactly one group.
proc ddrc_pin_members {block} {
  set pending {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [ddrc_pin_bit [$bterm getName]] bus bit
    dict lappend pending $bus [list $bit [$bterm getName]]
  }

  set members {}
  foreach {group clock patterns} [ddrc_pin_groups] {
    set names {}
    foreach pattern $patterns {
      foreach bus [lsort [dict keys $pending]] {
        if { ![string match $pattern $bus] } {
          continue
        }
        foreach entry [lsort -integer -index 0 [dict get $pending $bus]] {
          lappend names [lindex $entry 1]
        }
        dict unset pending $bus
      }
    }
    if { $clock ne "" } {
      set names [lsearch -all -inline -exact -not $names $clock]
      set names [linsert $names [expr { [llength $names] / 2 }] $clock]
    }
    dict set members $group $names
  }
  if { [dict size $pending] > 0 } {
    utl::error FLW 912 "Ports in no pin group: [dict keys $pending]"
  }
  return $members
}

proc ddrc_pin_order {block} {
  set order {}
  dict for {group names} [ddrc_pin_members $block] {
    lappend order {*}$names
  }
  return $order
}

# West and east edge in microns of the pins of one group.
proc ddrc_group_span {block group} {
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set east {}
  foreach name [dict get [ddrc_pin_members $block] $group] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr { double([$box xCenter]) / $dbu }]
    if { $west eq "" || $x < $west } { set west $x }
    if { $east eq "" || $x > $east } { set east $x }
  }
  return [list $west $east]
}
