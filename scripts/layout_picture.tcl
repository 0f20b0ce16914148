# ============================================================================
# layout_picture.tcl
# Picture of the routed mdet layout
# ============================================================================
# Environment: LEF_FILES, DEF, IMAGE (the PNG to write) and, optionally,
# RESOLUTION in um a pixel (0.25 by default, about 800 pixels across).

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# Cells, macros and signal routing, with the supply straps that would hide
# them left out
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
