# Taps every 25 um keep each cell within the kit's 30 um of a tap. Rows stop
# one halo short of each macro, which leaves its pins and power grid clear.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
