# ============================================================================
# mdet1200-base.toml
# Sign-off settings of the 1.2 GHz grade of the base revision
# ============================================================================

# The patched copy's design file, written by make source VARIANT=grade-base
design = "build/mdet/grade-base/design.json"

# ----------------------------------------------------------------------------
# Same site on the chip as release 1.1's base
# ----------------------------------------------------------------------------
# The macros' places and orientations are held by the floorplan check
# against the same DEF (make flow-check VARIANT=grade-base).
[frozen]
start  = "build/mdet/base/final/mdet.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade takes release 1.1's site on the chip: its outline, pins and pin order are those of release 1.1's base; its logic, placement, clock tree and routing are its own"
