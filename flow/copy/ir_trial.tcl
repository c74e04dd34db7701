set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_db $::env(DDRC_DB)

# TRIAL GRID
# The placed copy's grid is taken up and built again from the grid script
# with the pitches and widths of this trial.
pdngen -ripup
source $::env(DDRC_COPY_FLOW)/pdn.tcl
pdngen
read_sdc $::env(DDRC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# POWER
# The drop scales with the current, so the measured drop is scaled from the
# power that the default activity gives to the estimate per copy.
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
set estimate [expr { $::env(DDRC_POWER_MW) * 1e-3 }]
puts [format "IR trial: power %.2f mW at default activity, estimate %.2f mW" \
  [expr { $power * 1e3 }] [expr { $estimate * 1e3 }]]

# DROP WITH THE M6 STRAPS AS SOURCES
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage 0.7
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(DDRC_REPORT_DIR)/ir_$net.csv
}
