# ============================================================================
# parasitics.tcl
# Wire values for estimates at every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value is that of the lower layers. Clock nets are
# routed from M4 up and mostly run on M5, so the tree is built and timed
# with M5's values.
set_wire_rc -clock -layer M5

# The supply straps on M8 and M9 have no resistance in the platform, which
# stops the final drop analysis. The values are those of the extraction
# rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
