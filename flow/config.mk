# ============================================================================
# config.mk
# Flow settings for mdet, ASAP7
# ============================================================================

export DESIGN_NAME     = mdet
export DESIGN_NICKNAME = mdet
export PLATFORM        = asap7

FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MDET_ROOT         := $(abspath $(FLOW_SETTINGS_DIR)/..)

# ============================================================================
# Netlist, constraints and libraries
# ============================================================================
# SYNTH_NETLIST_FILES is given by the caller.
export SDC_FILE         = $(MDET_ROOT)/constraints/func.sdc
export ASAP7_USE_VT     = LVT SLVT

MACRO_DIR               = $(PLATFORM_DIR)
export ADDITIONAL_LEFS  = $(MACRO_DIR)/lef/fakeram7_128x64.lef \
                          $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(MACRO_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Both corners are loaded. The memories have a typical view only.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, hence override.
# DFFHQx4 has no scan twin, and sequential cells stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                          DFFHQx4_ASAP7_75t_* \
                          DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
                          ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

export GDS_ALLOW_EMPTY  = fake.*

# ============================================================================
# Floorplan
# ============================================================================
# Core 238.032 x 147.15 um (4408 sites by 545 rows), 2.16 um inside the die.
export DIE_AREA         = 0 0 242.352 151.47
export CORE_AREA        = 2.16 2.16 240.192 149.31

export PRE_FLOORPLAN_TCL   = $(FLOW_SETTINGS_DIR)/floorplan_settings.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/floorplan.tcl
# The pins are placed by script in the floorplan step. Given as the
# footprint, that script also keeps the stock pin placer from moving them.
export FOOTPRINT_TCL       = $(FLOW_SETTINGS_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_SETTINGS_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_SETTINGS_DIR)/pdn.tcl

export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ============================================================================
# Placement
# ============================================================================
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_SETTINGS_DIR)/place_settings.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SETTINGS_DIR)/spares.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SETTINGS_DIR)/regions.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ============================================================================
# Wire values
# ============================================================================
# The platform's values, with clock wires taken as M5 and resistance on the
# M8 and M9 supply straps.
export LAYER_PARASITICS_FILE = $(FLOW_SETTINGS_DIR)/parasitics.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The stock repair after the tree is skipped. The post-tree hook reads the
# constraints again, so that port budgets follow the built tree, and then
# repairs. The flow has unset SDC_FILE by then, hence a name of its own.
export PRE_CTS_TCL            = $(FLOW_SETTINGS_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SETTINGS_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MDET_SDC               = $(MDET_ROOT)/constraints/func.sdc
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Hold is repaired at both corners to 10 ps past the 8 ps of uncertainty,
# for the difference between estimated and extracted wires. A lower margin
# saves no buffers, as the repair then pads narrow ends on its own account.
export HOLD_SLACK_MARGIN      = 10
