# ============================================================================
# handoff_views.tcl
# Abstract and timing view of the routed block
# ============================================================================

# One corner a session, so that each view holds only its own corner's delays
read_db $::env(DESIGN)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

write_timing_model -library_name mdet_$::env(CORNER) -cell_name mdet $::env(LIBERTY)

# The abstract does not depend on the corner
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
