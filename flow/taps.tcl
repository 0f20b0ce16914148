# ============================================================================
# taps.tcl
# Well taps and end caps
# ============================================================================
# A tap every 25 um keeps each cell well inside 30 um of one. The row halo
# matches the macro keep-out, so no short rows are left in the channels.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
