# The flow first reads this file right after synthesis, so the scan flops go
# in here, before any constraint names a register. A swapped flop is a new
# instance and would drop out of every exception that named the old one.
source $::env(DDRC_FLOW)/scan_replace.tcl

# Scan enable and test mode stay free in the flow, so that the shift paths
# are timed and repaired for hold together with the functional ones.
set ::flow_scan_free 1
source $::env(DDRC_FUNC_SDC)
