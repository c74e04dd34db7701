set mode $::env(DDRC_MODE)
set corner $::env(DDRC_CORNER)
set data [open $::env(DDRC_FLAT_DATA) w]
set copies {u_copy_a u_copy_b}
set path_count 5

proc record {args} {
  global data
  puts $data $args
  flush $data
}

proc stop {text} {
  record error $text
  exit 1
}

# LIBRARIES
# One corner per session, because a second corner in the same session mixes
# the clock latencies. The copy's Liberty is never read, so both copies can
# only link to its netlist.
sta::suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $::env(DDRC_COPY_NETLIST)
read_verilog $::env(DDRC_TOP_NETLIST)
link_design ddrc
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if { [llength $instance] != 1 } {
    stop "no instance $copy in the top's netlist"
  }
  if { ![get_property $instance is_hierarchical] } {
    stop "$copy is linked to a library cell, not to the copy's netlist"
  }
  record link $copy [get_property $instance ref_name] [llength [get_cells $copy/*]]
}

# PARASITICS
# The top's extraction declares | as its divider, because its flat names
# hold a /. The Verilog reader keeps those names escaped, and read_spef
# finds them under the network's own divider, so that is left as it is.
read_spef $::env(DDRC_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(DDRC_COPY_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if { ![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated] } {
  stop "no annotation summary after reading the parasitics"
}
# Input ports that nothing reads have no wire, so only cell pins count. The
# flow's extraction also leaves out the nets of outputs that nothing reads
# (the tree's dummy loads), which sign-off's writes empty.
set missing {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] || [llength [get_ports -quiet $name]] == 1 } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if { [llength $net] == 1 &&
       [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
       [llength [get_ports -quiet -of_objects $net]] == 0 } {
    continue
  }
  lappend missing $name
}
record annotation $unannotated [llength $missing] [lrange $missing 0 4]

# CONSTRAINTS
# Clocks are propagated once both trees are built, which also moves the port
# budgets to the mean arrival over the registers of both levels. The top's
# extraction is read again afterwards, because a port load that is set after
# a SPEF is timed wrongly until the SPEF is read again.
if { $::env(DDRC_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(DDRC_SDC)
if { $::env(DDRC_TREE) } {
  set_propagated_clock [all_clocks]
}
read_spef $::env(DDRC_TOP_SPEF)
record clocks [expr { $::env(DDRC_TREE) ? "propagated" : "ideal" }]

# SLACK
foreach {check side} {setup max hold min} {
  set worst [expr { [sta::worst_slack_cmd $side] * 1e12 }]
  set total [expr { [sta::total_negative_slack_cmd $side] * 1e12 }]
  set failing [sta::endpoint_violation_count $side]
  record slack $check $worst $total $failing
}

# CROSSINGS
# Worst paths that start or end in a copy, or pass through its pins. The
# clock report after the top's tree skips them, which saves most of a
# session.
proc where {pin} {
  global copies
  foreach copy $copies {
    if { [string first $copy/ [get_full_name $pin]] == 0 } {
      return $copy
    }
  }
  return top
}

foreach {check side} [expr { $::env(DDRC_FLAT_PATHS) ? {setup max hold min} : {} }] {
  foreach copy $copies {
    set ends [find_timing_paths -through [get_pins $copy/*] -path_delay $side \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
      set start_pin [get_property [get_property $end startpoint] full_name]
      set end_pin [get_property [get_property $end endpoint] full_name]
      lappend rows [list [expr { [get_property $end slack] }] \
        [where [get_property $end startpoint]] [where [get_property $end endpoint]] $start_pin $end_pin]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr { $path_count - 1 }]] {
      record crossing $check $copy {*}$row
    }
  }
}

# CLOCK SINKS
# Each sink is a register or macro clock pin, and its latency is the late
# arrival of the rising edge there. Only the functional mode is measured.
if { $mode eq "func" } {
  set sinks [all_registers -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $macro] {
      if { [get_property $pin is_clock] } {
        lappend sinks $pin
      }
    }
  }
  set unclocked {}
  foreach pin $sinks {
    set pin_clocks [get_property $pin clocks]
    if { [llength $pin_clocks] == 0 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $pin_clocks {
      record sink [get_name $clock] [where $pin] $arrival [get_full_name $pin]
    }
  }
  if { [llength $unclocked] > 0 } {
    record error "[llength $unclocked] sinks have no clock, for example [lindex $unclocked 0]"
  }

  # An unbuilt tree shows as one net that loads every sink, so the largest
  # load count of any net from the port through buffers, inverters and clock
  # gates is recorded. The net iterator crosses into both copies.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set largest 0
    # A port's net carries the port's name in the flow's netlists.
    set queue [get_nets -quiet $name]
    if { [llength $queue] != 1 } {
      record error "no net of the $name port"
      continue
    }
    set seen {}
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set pins [$net connected_pin_iterator]
      set loads 0
      while { [$pins has_next] } {
        set pin [$pins next]
        if { [$pin is_hierarchical] || [$pin is_top_level_port] || [get_property $pin direction] ne "input" } {
          continue
        }
        incr loads
        set cell [get_cells -of_objects $pin]
        if { ![regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]] } {
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if { $next ne "" && $next ne "NULL" && ![dict exists $seen [get_full_name $output]] } {
            dict set seen [get_full_name $output] 1
            lappend queue $next
          }
        }
      }
      $pins finish
      set largest [expr { max($largest, $loads) }]
    }
    record fanout $name $largest
  }
}
record done
close $data
