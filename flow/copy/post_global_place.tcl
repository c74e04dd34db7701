# After the copy's global placement: output registers next to their pins
# (flow/copy/edge_flops.tcl), then the scan chains stitched by place
# (flow/scan_stitch.tcl), so that the chains follow the moved flops.
source $::env(DDRC_COPY_FLOW)/edge_flops.tcl
source $::env(DDRC_FLOW)/scan_stitch.tcl
