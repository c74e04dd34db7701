# Scan flops go in at the first read, before any constraint names a
# register, as in the flat flow.
source $::env(DDRC_FLOW)/scan_replace.tcl

set ::flow_scan_free 1
source $::env(DDRC_FUNC_SDC)

# Scan enable is static in both sign-off modes, which hold it by case
# analysis. Left free here, its setup and hold to every SE pin would only
# cost repair buffers.
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
