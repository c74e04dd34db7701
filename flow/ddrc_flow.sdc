# The flow first reads this file right after synthesis, so the scan flops go
# in here, before any constraint names a register. A swapped flop is a new
# instance and would drop out of every exception that named the old one.
source $::env(DDRC_FLOW)/scan_replace.tcl

# Scan enable and test mode stay free in the flow, so that the shift paths
# are timed and repaired for hold together with the functional ones.
set ::flow_scan_free 1
source $::env(DDRC_FUNC_SDC)

# The scan enable is static during capture and shift. Its setup to every SE
# pin is not a real path, so repair builds no fast tree for it. Hold on the
# shift paths stays timed.
set_false_path -setup -from [get_ports scan_en]

# Neither sign-off mode times the scan enable (both hold it by case
# analysis), and its hold to 35,000 SE pins took most of the hold repair's
# buffers on the first runs.
set_false_path -hold -from [get_ports scan_en]

# Test mode is static in both sign-off modes, which hold it by case
# analysis. The flow leaves it free only so that repair_design buffers its
# net, which crosses the die to every reset synchronizer (top18: 1.77 ns of
# slew at 15 pins with the case analysis in place).
set_false_path -from [get_ports test_mode]
