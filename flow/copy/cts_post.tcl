# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DDRC_COPY_FLOW)/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
if { [catch { repair_timing_helper -hold -max_buffer_percent 5 } message] } {
  utl::warn FLW 976 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Supply pins of the tree, repair and hold buffers
global_connect
