set netlist $::env(DDRC_NETLIST)
set copy_netlist $::env(DDRC_COPY_NETLIST)
set chains_file $::env(DDRC_CHAINS)
set shift_netlist $::env(DDRC_SHIFT_NETLIST)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# NETLISTS
# The copy's abstract is not read, so both copies link to the copy's netlist
# and the block is flattened into one.
foreach file [list $netlist $copy_netlist] {
  if { ![file readable $file] } {
    puts "FAIL scan trace: no netlist at $file"
    exit 1
  }
}
read_lef [glob $lef_dir/asap7_tech_*.lef]
foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef] $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_verilog $copy_netlist
read_verilog $netlist
link_design ddrc
set block [ord::get_db_block]
if { [$block findInst u_copy_a] ne "NULL" || [$block findInst u_copy_b] ne "NULL" } {
  puts "FAIL scan trace: a copy is linked as a cell, not as the copy's netlist"
  exit 1
}

# Scan inputs and scan output ports reached from a net through buffers and
# inverters, each with the number of inversions on the way.
proc scan_loads {net inverted} {
  set found {}
  set queue [list [list $net $inverted]]
  set seen {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF} $master] && $pin eq "SI" } {
        lappend found [list flop $inst $inverted]
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend queue [list $out [expr { $inverted ^ [string match INV* $master] }]]
        }
      }
    }
  }
  return $found
}

# Clock port of a clock pin, through the buffers, inverters and clock gates
# of the tree.
proc clock_port {iterm} {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# CHAINS
# Core chains 0 to 4 run through copy A and 5 to 9 through copy B, each
# entering at the copy's own scan input. Chains 10 to 15 stay in the top's
# core registers, and each lane chain in its lane.
set chains {}
for { set index 0 } { $index < 16 } { incr index } {
  if { $index < 5 } {
    set region u_copy_a/
  } elseif { $index < 10 } {
    set region u_copy_b/
  } else {
    set region top
  }
  lappend chains "scan_in\[$index\]" "scan_out\[$index\]" $region
}
foreach lane {l0 l1 ecc l2 l3} {
  lappend chains scan_in_$lane scan_out_$lane u_lane_$lane/
}

# The part of the block that an instance name lies in.
proc region_of {name expected} {
  set name [string map {\\ ""} $name]
  foreach copy {u_copy_a/ u_copy_b/} {
    if { [string first $copy $name] == 0 } {
      return $copy
    }
  }
  if { $expected ne "top" && [string first $expected $name] == 0 } {
    return $expected
  }
  return top
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set failed 0
set lengths {}
set inversions {}
set covered 0
set visited {}
puts [format "%-14s %-14s %-10s %7s %8s" "scan in" "scan out" clock flops inverts]
foreach {scan_in scan_out region} $chains {
  set port [$block findBTerm $scan_in]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    puts "FAIL $scan_in: no such port in the netlist"
    incr failed
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set net [$port getNet]
  set inverted 0
  set length 0
  set clock ""
  set error ""
  while { $error eq "" } {
    set loads [scan_loads $net $inverted]
    if { [llength $loads] != 1 } {
      set error "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if { $kind eq "port" } {
      if { $target ne $scan_out } {
        set error "ends at $target"
      }
      break
    }
    if { [dict exists $visited [$target getName]] } {
      set error "reaches [$target getName] a second time"
      break
    }
    dict set visited [$target getName] 1
    incr length
    set flop_region [region_of [$target getName] $region]
    if { $flop_region ne $region } {
      set error "[$target getName] lies in $flop_region, not in $region"
      break
    }
    set flop_clock [clock_port [$target findITerm CLK]]
    if { $clock eq "" } {
      set clock $flop_clock
    }
    if { $flop_clock ne $clock || $clock eq "" } {
      set error "[$target getName] is clocked by '$flop_clock', not $clock"
      break
    }

    # The scan flop holds its input and drives QN, so each one inverts.
    set inverted [expr { !$inverted }]
    set net [[$target findITerm QN] getNet]
    if { $net eq "NULL" } {
      set error "[$target getName] drives nothing"
    }
  }
  incr covered $length
  lappend lengths $length
  lappend inversions $inverted
  if { $error ne "" } {
    puts "FAIL $scan_in: $error"
    incr failed
  } else {
    puts [format "%-14s %-14s %-10s %7d %8s" $scan_in $scan_out $clock $length [expr { $inverted ? "yes" : "no" }]]
  }
}
puts "$covered of $scan_flops scan flops on the chains"
if { $covered != $scan_flops } {
  puts "FAIL [expr { $scan_flops - $covered }] scan flops on no chain"
  incr failed
}

# Chain lengths and inversions for the testbench, in the order of the list
# above.
file mkdir [file dirname $chains_file]
set out [open $chains_file w]
puts $out "localparam int CHAINS = [llength $lengths];"
foreach {function values type} [list chain_length $lengths int chain_inverts $inversions bit] {
  puts $out ""
  puts $out "function automatic $type ${function}(input int chain);"
  puts $out "  case (chain)"
  set index 0
  foreach value $values {
    puts $out "    $index: return $value;"
    incr index
  }
  puts $out "    default: return 0;"
  puts $out "  endcase"
  puts $out "endfunction"
}
close $out

if { $failed > 0 } {
  exit 1
}

# SHIFT NETLIST
# Shift depends only on the cells that reach a scan input, a clock pin, a
# scan enable or a scan output. Every other cell is removed and its nets are
# left undriven, so that a chain which still depends on functional logic
# loses its pattern.
set keep {}
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF} $master] } {
    dict set keep [$inst getName] 1
    foreach pin {SI CLK SE} {
      lappend queue [$inst findITerm $pin]
    }
  } elseif { [string match ICG* $master] } {
    dict set keep [$inst getName] 1
    foreach pin {CLK SE} {
      lappend queue [$inst findITerm $pin]
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend queue $iterm
    }
  }
}
set seen_nets {}
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set net [[lindex $queue $index] getNet]
  if { $net eq "NULL" || [dict exists $seen_nets [$net getName]] } {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $keep [$inst getName]] } {
      continue
    }
    dict set keep [$inst getName] 1
    if { [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend queue $input
      }
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if { ![dict exists $keep [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "shift netlist: [dict size $keep] cells kept, $removed removed"
write_verilog $shift_netlist
