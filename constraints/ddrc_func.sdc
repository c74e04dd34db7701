set lanes {l0 l1 ecc l2 l3}
set period 1176

# CLOCKS
# The lane clocks come from the PHY and drift against clk_core and each
# other. No clock groups are set: every crossing has its own bound below.
create_clock -name clk_core -period $period [get_ports clk_core]
foreach lane $lanes {
  create_clock -name rclk_$lane -period $period [get_ports rclk_$lane]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file macros have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
# Functional mode: reset synchronizers are in use, not bypassed, and no
# shift. The flow leaves both free instead, so that the shift paths are timed
# and repaired for hold, and the test_mode net gets its buffers.
if { ![info exists ::flow_scan_free] } {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# LANE READ DATA
# Read data is timed against its own lane clock at the pin.
foreach lane $lanes {
  set read_data [get_ports [list dfi_rddata_${lane}* dfi_rddata_valid_$lane]]
  set_input_delay -clock rclk_$lane -min 80 $read_data
  set_input_delay -clock rclk_$lane -max 470 $read_data
}

# DFI COMMAND, WRITE DATA AND STATUS
set dfi_outputs [get_ports dfi_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 $dfi_outputs
set_output_delay {*}$core_outside -max 420 $dfi_outputs
set dfi_inputs [get_ports {dfi_init_complete dfi_ctrlupd_ack dfi_phyupd_req dfi_phyupd_type*}]
set_input_delay {*}$core_outside -min 0 $dfi_inputs
set_input_delay {*}$core_outside -max 420 $dfi_inputs

# AXI
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_input_delay {*}$core_outside -max 590 $axi_inputs
set_output_delay {*}$core_outside -min 0 $axi_outputs
set_output_delay {*}$core_outside -max 590 $axi_outputs

# REGISTER PORT
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 $reg_inputs
set_input_delay {*}$core_outside -max 530 $reg_inputs
set_output_delay {*}$core_outside -min 0 $reg_outputs
set_output_delay {*}$core_outside -max 530 $reg_outputs

# SCAN PORTS
# Idle in this mode, and bounded like the register port.
set_input_delay -clock clk_core -min 0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 530 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports {scan_out[*]}]
# A lane's scan ports count from its tree's mean arrival like the core's.
# Timed at the pin, the head of each lane chain missed hold by about the
# lane tree's insertion, and the flow's hold repair stopped there at -136 ps.
foreach lane $lanes {
  set lane_outside [at_mean_arrival rclk_$lane]
  set_input_delay {*}$lane_outside -min 0 [get_ports scan_in_$lane]
  set_input_delay {*}$lane_outside -max 530 [get_ports scan_in_$lane]
  set_output_delay {*}$lane_outside -min 0 [get_ports scan_out_$lane]
  set_output_delay {*}$lane_outside -max 530 [get_ports scan_out_$lane]
}

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
foreach lane $lanes {
  set_input_delay -clock rclk_$lane 0 [get_ports rst_${lane}_n]
}
set reset_ports [get_ports rst_*_n]
# Each reset pin is asynchronous and enters its own ddrc_reset_sync, so only
# its delay to the first stage is bounded.
set_max_delay 600 -ignore_clock_latency -from $reset_ports
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# LANE CROSSINGS
foreach lane $lanes {
  set lane_clock [get_clocks rclk_$lane]
  set core_clock [get_clocks clk_core]

  set gray [get_cells u_lane_$lane/wr_gray_q*]
  set first [get_pins u_lane_$lane/u_wr_ptr_sync/meta_q*/D]
  # Write pointer into the core: Gray coded, so only the skew between its
  # bits matters and the path to the first stage is bounded.
  set_max_delay 600 -ignore_clock_latency -from $gray -to $first
  # Write pointer into the core: no hold relation between the clocks.
  set_false_path -hold -from $gray -to $first

  set table [get_cells u_deskew/rd_slot*_reg]
  set memory [get_pins u_lane_$lane/u_ram/u_macro/waddr_in*]
  # RX slot of each RD into the lane memory address: an entry is written two
  # core cycles before the first word of its RD can reach the memory and
  # held until the burst has landed, so any bound under two periods holds.
  # The bound is the specification's largest, as for the Gray pointers.
  set_max_delay 600 -ignore_clock_latency -from $table -to $memory
  # Slot table into the lane: no hold relation between the clocks.
  set_false_path -hold -from $table -to $memory

  set first [get_pins [list u_lane_$lane/u_in_reset_sync/meta_q*/D \
    u_lane_$lane/u_error_sync/meta_q*/D u_lane_$lane/u_ack_sync/meta_q*/D]]
  # Lane reset, error and pointer reset acknowledge into the core: single
  # levels that are held for many cycles, bounded like the pointers.
  set_max_delay 600 -ignore_clock_latency -from $lane_clock -to $first
  # Levels into the core: no hold relation between the clocks.
  set_false_path -hold -from $lane_clock -to $first

  set first [get_pins u_lane_$lane/u_reset_req_sync/meta_q*/D]
  # Pointer reset request into the lane: a level held until acknowledged.
  set_max_delay 600 -ignore_clock_latency -from $core_clock -to $first
  # Request into the lane: no hold relation between the clocks.
  set_false_path -hold -from $core_clock -to $first
}
