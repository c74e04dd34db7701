# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails feed the rows and M5 straps gather them into M6 straps,
# which are the copy's supply pins over their whole length. The top joins
# them from M7, so nothing of the copy's grid lies above M6.
set m5_pitch $::env(DDRC_COPY_M5_PITCH)
set m6_pitch $::env(DDRC_COPY_M6_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(DDRC_COPY_M5_WIDTH) -spacing 0.072 \
  -pitch $m5_pitch -offset [expr { $m5_pitch / 2 }]
add_pdn_stripe -grid core -layer M6 -width $::env(DDRC_COPY_M6_WIDTH) -spacing 0.096 \
  -pitch $m6_pitch -offset [expr { $m6_pitch / 2 }] -extend_to_boundary

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
