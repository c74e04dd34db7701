# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails feed the rows, and a sparse M5/M6 grid gathers them. The
# copies carry their own grid up to M6, so over them only M7 and above are
# the top's. M7 runs north to south over everything, joins the copies' M6
# supply pins and the top's M6 straps, and carries the current up to the
# M8/M9 mesh, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(DDRC_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0

# VIAS
# pdngen's default via arrays above M6 break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The core's M5 stripes cross each register file's M4 supply bars, which only
# need their vias. The halo keeps the rails off the macro edge and its pins.
# Core M5 stripes 5.4 um apart crossed each 8.36 um wide register file once
# or twice, and sign-off read 17.1 mV (2.45%) at the receive macros, 8 mV
# more than at the cells around them (top12, runs/top-route-2.rst). The
# macro grid adds its own M5 stripes every 1.62 um over each macro, joined
# to its M4 bars and to the core's M6 straps above.
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.81
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# COPY GRID
# Each copy's supply pins are its M6 straps along the whole copy; the top's
# M7 straps cross them and need only the vias. With the rows' halo of
# 1.08 um here too, the core's M5 stripes ended short of the outer rail of
# the rows next to each copy (the channel's first and last VSS rail), which
# the grid then fed only from the lane slices 260 um away: sign-off read
# 771 mV (110%) at the channel's east end (top12, runs/top-route-2.rst). A
# halo of half that lets the stripes reach those rails.
set copy_halo $::env(DDRC_COPY_PDN_HALO)
define_pdn_grid -name copies -voltage_domains CORE -macro -cells ddrc_copy \
  -halo [list $copy_halo $copy_halo $copy_halo $copy_halo]
add_pdn_connect -grid copies -layers {M6 M7} -cut_pitch {0.078 0.078}
