# ============================================================================
# mdet1200.toml
# Sign-off configuration of the 1.2 GHz grade of the mdet block
# ============================================================================
# Both shipping revisions of release 1.1, with the register-port fix in
# their RTL, laid out anew at 833 ps. Apart from the grade's constraints,
# its build folders and the flush's crossings, which its RTL holds by their
# own names, the settings are those of signoff/mdet.toml.

include = ["signoff/mdet1200.limits.toml", "signoff/mdet1200-$variant.toml"]
name    = "mdet1200-$variant"

# base, or drop for the final drop
[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/mdet/grade-$variant/synth/mdet.v"
def   = "build/mdet/grade-$variant/final/mdet.def"
gds   = "build/mdet/grade-$variant/final/mdet.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mdet1200/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdet1200/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
reason = "asynchronous resets, each through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_req", "u_reg_port.core_ack"]
reason = "four-phase request into clk and acknowledge back into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.cross_addr", "u_reg_port.cross_we", "u_reg_port.cross_wdata"]
reason = "held stable while the crossing request is high, and used in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_held"]
reason = "held while the core acknowledge is high, and captured in cfg_clk only once the synchronized acknowledge is seen"

# The register-port fix: the flush request into clk and its return into
# cfg_clk, and the clear of the request synchronizer while the core sees it
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.flush", "u_reg_port.u_flush_sync.stage2"]
reason = "the flush request into clk and its return into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_port.cross_req"]
gated_by = ["u_reg_port.u_flush_sync.stage2"]
reason   = "the request synchronizer is held clear while the core sees a flush"


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
          "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register write data bits that no register field holds; a write to a counter clears it whatever the data"
