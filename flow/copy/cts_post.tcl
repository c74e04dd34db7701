# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DDRC_COPY_FLOW)/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
# The scan flops are barred only so that synthesis maps to DFFHQN, which
# scan replacement swaps for SDFH of the same drive. Repair may size them:
# the copy's outputs come from SDFHx1 flops, whose QN alone took 130 to
# 150 ps into the port buffer at SS.
unset_dont_use [get_lib_cells {*/SDFH*}]

# LONG WIRES
# The response outputs' registers stand up to 250 um from their pins. On
# copy-8 such a wire ran unbuffered from the register's inverter to the
# output buffer (143 ps of wire, 427 ps of slew at SS, resp[124] -134 ps),
# and the timing repair could not rebuffer it (RSZ-0075). Buffered every
# 100 um on the routed copy, the worst output rose from -123.9 to -45.8 ps
# (runs/copy-10.rst, copy-11). Here the wires are buffered before the
# repair, on placement estimates, where legalization has room.
if { [info exists ::env(DDRC_COPY_MAX_WIRE_LENGTH)] && $::env(DDRC_COPY_MAX_WIRE_LENGTH) ne "" } {
  set design_args [list -verbose -max_wire_length $::env(DDRC_COPY_MAX_WIRE_LENGTH)]
  append_env_var design_args CAP_MARGIN -cap_margin 1
  append_env_var design_args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$design_args
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper -setup

# The scan chains run by location across tree branches whose arrivals differ
# by up to 50 ps at FF. With buffers alone the repair stopped at its cap, 5%
# and again 10% of the cells, with 250 scan inputs still short by up to
# 19 ps. The hold cells, which the platform bars by name together with the
# weak cells, are allowed for this repair.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if { [catch { repair_timing_helper -hold -max_buffer_percent 5 } message] } {
  utl::warn FLW 976 "Hold repair stopped: $message"
}

# Setup once more, for the paths that the hold cells and their legalization
# moved.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Supply pins of the tree, repair and hold buffers
global_connect
