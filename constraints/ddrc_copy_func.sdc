set period 1176

# CLOCK
# The copy's clock pin carries the top's clk_core.
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if { ![info exists ::flow_scan_free] } {
  # Functional mode: no shift. The flow leaves scan_en free instead, so that
  # the shift paths are timed and repaired for hold there.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set ::copy_outside [at_mean_arrival clk_core]

# PORT BUDGETS BY GROUP
# Delays count from the mean clock arrival at the copy's registers. A group
# whose ports are not in the netlist is skipped.
proc copy_ports {patterns direction} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if { [get_property $port direction] eq $direction } {
        lappend found $port
      }
    }
  }
  return $found
}

proc copy_inputs {patterns min max} {
  set ports [copy_ports $patterns input]
  if { [llength $ports] > 0 } {
    set_input_delay {*}$::copy_outside -min $min $ports
    set_input_delay {*}$::copy_outside -max $max $ports
  }
}

proc copy_outputs {patterns min max} {
  set ports [copy_ports $patterns output]
  if { [llength $ports] > 0 } {
    set_output_delay {*}$::copy_outside -min $min $ports
    set_output_delay {*}$::copy_outside -max $max $ports
  }
}

# Read data and write buffer status from the lane slices
copy_inputs {rx_data} 30 480
copy_inputs {rx_landed rx_landed_slot} 30 300
copy_inputs {wb_written wb_written_half wb_written_slot wb_written_skip} 30 250
copy_inputs {wb_sent wb_sent_slot} 30 600

# Recovery controls from the fault unit
copy_inputs {hold flush stopped phy_hold init_done} 30 250

# Refresh commands that left the block, from the DFI output
copy_inputs {refresh_sent refresh_sent_all refresh_sent_index} 30 250

# Request handshake, replay and scrub
copy_inputs {req_accept req_tag log_space replay_* scrub_valid scrub_addr} 30 500

# Response handshake and space
copy_inputs {resp_taken} 30 400
copy_inputs {r_space b_space} 30 300

# AXI captures
copy_inputs {aw aw_valid ar ar_valid w w_valid} 10 300

# Configuration and fault injection
copy_inputs {cfg*} 30 400
copy_inputs {inject*} 30 400

# Reset from the top's reset synchronizer
copy_inputs {rst} 30 300

# OUTPUTS
# Every output comes from a flop. The top's share is the channel wire and
# the compares behind it, so the copy keeps about 180 ps from the mean
# clock arrival to its pins, and 290 ps for the encoded write data.
copy_outputs {cmd req req_valid scrub_ready resp ce_event due_event err_addr} 0 960
copy_outputs {wb} 0 850
copy_outputs {cfg_error inject_done} 0 960

# Peer ports run between the copies straight across the channel. Copy A's
# output budget and copy B's input budget together leave about 60 ps of
# channel wire and 100 ps in reserve.
copy_outputs {peer_*} 0 900
copy_inputs {peer_*} 30 400

# SCAN PORTS
copy_inputs {scan_in} 0 530
copy_outputs {scan_out} 0 530
