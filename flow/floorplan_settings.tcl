# ============================================================================
# floorplan_settings.tcl
# Cell choice for the floorplan's timing repair
# ============================================================================
# The floorplan step repairs timing before any later step sets dont_use.
set_dont_use $::env(DONT_USE_CELLS)
