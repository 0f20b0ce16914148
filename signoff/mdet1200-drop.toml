# ============================================================================
# mdet1200-drop.toml
# Sign-off settings of the 1.2 GHz grade of the final drop
# ============================================================================

# The patched copy's design file, written by make source VARIANT=grade-drop
design = "build/mdet/grade-drop/design.json"

# ----------------------------------------------------------------------------
# Same site on the chip as release 1.1's drop
# ----------------------------------------------------------------------------
# The macros' places and orientations are held by the floorplan check
# against release 1.1's base, whose places the drop keeps
# (make flow-check VARIANT=grade-drop).
[frozen]
start  = "build/mdet/drop/final/mdet.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade takes release 1.1's site on the chip: its outline, pins and pin order are those of release 1.1's drop; its logic, placement, clock tree and routing are its own"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# 55% of the 25,748 um2 placeable area of the outline
[[goal]]
figure = "cell_area_um2"
max    = 14161
