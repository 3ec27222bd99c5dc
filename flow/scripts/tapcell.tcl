# Tap and end cells

# Place taps every 25 um, as the platform does
# A row piece shorter than TAP_ROW_MIN_WIDTH beside a macro would get no tap
# within reach, so such pieces are removed and no cell can land there.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)
