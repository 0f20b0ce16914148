# ============================================================================
# mdet-drop.toml
# Sign-off settings of the final drop
# ============================================================================

# The patched copy's design file, written by make source VARIANT=drop
design = "build/mdet/drop/design.json"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
# The macros' places and orientations are held by the floorplan check
# against the same DEF (make flow-check VARIANT=drop).
[frozen]
start  = "build/mdet/base/final/mdet.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the drop is laid out in the base's outline with its pins; the drop's logic, and with it the placement, the clock tree and the routing, differ from the base's"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# 55% of the 25,748 um2 placeable area of the outline
[[goal]]
figure = "cell_area_um2"
max    = 14161
