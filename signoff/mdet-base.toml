# ============================================================================
# mdet-base.toml
# Sign-off settings of the base revision
# ============================================================================

design = "design.json"
