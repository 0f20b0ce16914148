# ============================================================================
# mdet1200.mk
# Flow settings of the 1.2 GHz grade of mdet, ASAP7
# ============================================================================
# Release 1.1's settings, with the grade's constraints and the settings
# below, each with its reason and the run that decided it
# (runs/grade_1200.rst). Release 1.1's layouts do not read this file.
# MDET_REVISION names the revision: base or drop.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Constraints
# ============================================================================
export SDC_FILE = $(MDET_ROOT)/constraints/mdet1200/func.sdc
export MDET_SDC = $(MDET_ROOT)/constraints/mdet1200/func.sdc

# ============================================================================
# Scan
# ============================================================================
# The register-port fix's two synchronizers stay off the chains
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/mdet1200_scan_swap.tcl

# ============================================================================
# Repair
# ============================================================================
# The base has about 100 um2 below its utilization ceiling of 51.5%, and
# its hold buffers took 213 um2 at a hold margin of 10 ps (run G5). With 5 ps
# it took 2,293 hold buffers against 2,553 and stood at 51.4% after global
# route (run G6); release 1.1's layouts kept 8.7 ps or more at sign-off
# from a margin of 10 ps.
ifeq ($(MDET_REVISION),base)
export HOLD_SLACK_MARGIN = 5
endif
