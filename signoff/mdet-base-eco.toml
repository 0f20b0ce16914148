# ============================================================================
# mdet-base-eco.toml
# Sign-off settings of the base with the register-port ECO
# ============================================================================

# The patched copy's design file, written by make source VARIANT=base-eco
design = "build/mdet/base-eco/design.json"

# ----------------------------------------------------------------------------
# Frozen against the pre-ECO base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/mdet/base/final/mdet.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the register-port fix is a metal-only ECO on spare cells of the pre-ECO base"

# ----------------------------------------------------------------------------
# Crossings of the flush, on the spare flops that the ECO took
# ----------------------------------------------------------------------------
# spare_00_00_dff_cfg holds the flush request (cfg_clk), and
# spare_01_00_dff_clk the last stage of its synchronizer into clk, whose
# output returns through a second synchronizer into cfg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["spare_00_00_dff_cfg", "spare_01_00_dff_clk"]
reason = "the flush request into clk and its return into cfg_clk, each through a two-flop synchronizer of spare flops"

# The flush clears the request synchronizer from the last stage of the
# flush's own synchronizer
[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_port.cross_req"]
gated_by = ["spare_01_00_dff_clk"]
reason   = "the request synchronizer is held clear while the core sees a flush"
