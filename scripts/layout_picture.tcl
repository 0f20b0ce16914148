# ============================================================================
# layout_picture.tcl
# Picture of the routed mdet layout
# ============================================================================
# Environment: LEF_FILES, DEF and IMAGE (the PNG to write).

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# Cells, macros and signal routing, with the supply straps that would hide
# them left out
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
