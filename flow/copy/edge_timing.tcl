set corner $::env(DDRC_CORNER)
set database $::env(DDRC_DB)
set spef_file $::env(DDRC_SPEF)
set instance $::env(DDRC_COPY_INSTANCE)
set pin_list_file $::env(DDRC_PIN_LIST)
set report $::env(DDRC_REPORT)

# LIBRARIES, LAYOUT, PARASITICS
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
read_db $database
set divider /
regexp -line {^\*DIVIDER\s+(\S)} [exec head -20 $spef_file] -> divider
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(DDRC_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
sta::find_requireds

# MEAN CLOCK ARRIVAL AT THE INSTANCE'S REGISTERS
set sum 0.0
set count 0
dict for {clock pins} [::clock_arrival::latencies] {
  if { $clock ne "clk_core" } {
    continue
  }
  dict for {pin corners} $pins {
    if { [string match $instance/* [get_full_name $pin]] } {
      set sum [expr { $sum + [lindex [dict values $corners] 0] }]
      incr count
    }
  }
}
set mean [expr { $sum / $count }]
puts [format "mean clock arrival at %d registers of %s: %.1f ps" $count $instance [expr { $mean * 1e12 }]]

# WORST ARRIVAL OR REQUIRED TIME AT A PIN
proc pin_times {pin side} {
  set arrival ""
  set required ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [string match "*(clock*" [$path tag]] } {
          continue
        }
        set a [$path arrival]
        set r [$path required]
        if { $side eq "max" } {
          if { $arrival eq "" || $a > $arrival } { set arrival $a }
          if { $required eq "" || $r < $required } { set required $r }
        } else {
          if { $arrival eq "" || $a < $arrival } { set arrival $a }
          if { $required eq "" || $r > $required } { set required $r }
        }
      }
      $paths finish
    }
  }
  return [list $arrival $required]
}

# BOUNDARY PINS
# Each line of the pin list names a copy port, its direction and one pin:
# the copy's first load of an input, or a load outside the copy of an output.
set out [open $report w]
puts $out "# mean_ps [format %.1f [expr { $mean * 1e12 }]] registers $count corner $corner"
puts $out "port\tdirection\tpin\tmax_arrival_ps\tmin_arrival_ps\tmax_required_ps\tmin_required_ps"
set pin_list [open $pin_list_file]
while { [gets $pin_list line] >= 0 } {
  lassign [split $line \t] port direction net name
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    puts $out [join [list $port $direction $name - - - -] \t]
    continue
  }
  lassign [pin_times $pin max] max_arrival max_required
  lassign [pin_times $pin min] min_arrival min_required
  set row [list $port $direction $name]
  foreach value [list $max_arrival $min_arrival $max_required $min_required] {
    if { $value eq "" || abs($value) > 1e-6 } {
      lappend row -
    } else {
      lappend row [format %.1f [expr { ($value - $mean) * 1e12 }]]
    }
  }
  puts $out [join $row \t]
}
close $pin_list
close $out
