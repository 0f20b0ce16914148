# ============================================================================
# Makefile
# Stages of the mdet block, redone when input content changes
# ============================================================================

RTL_DIR   ?= rtl
VARIANT   ?= base
BUILD_DIR ?= build/mdet/$(VARIANT)
THREADS   ?= 6

# The design's file list, or every file of another RTL folder, package first.
ifeq ($(RTL_DIR),rtl)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES = $(RTL_DIR)/mdet_pkg.sv \
            $(filter-out $(RTL_DIR)/mdet_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
endif

SYNTH_DIR     = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mdet.v
STAMPS        = $(BUILD_DIR)/stamps
CHECK_DESIGN ?= $(PLACED)

include tools/tools.mk

.PHONY: all synth floorplan place equivalence flow-check flow-check-faults timing ci FORCE
all: place

# ============================================================================
# Content stamps
# ============================================================================
# STAGE.sum holds a hash of the stage's input files and settings. It is
# rewritten only when that hash changes, so make's date test on it follows
# content, not dates.
define content_hash
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) design.json constraints/func.sdc $(SYNTH_TOOL_FILES)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk \
                   flow/floorplan_settings.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/scan_common.tcl flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl
PLACE_INPUTS     = $(LAYOUT_RESULTS)/2_floorplan.odb flow/scan_common.tcl \
                   flow/scan_stitch.tcl flow/place_settings.tcl flow/regions.tcl \
                   $(PLACE_TOOL_FILES)
EQUIV_INPUTS     = $(RTL_FILES) $(BUILD_DIR)/placed.v $(EQUIV_TOOL_FILES)

SETTINGS = $(THREADS) $(TOOL_VERSIONS) $(FLOW_HOME)

$(eval $(call content_hash,synth,,$(SYNTH_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,floorplan,$(STAMPS)/synth.done,$(FLOORPLAN_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,place,$(STAMPS)/floorplan.done,$(PLACE_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,equivalence,$(STAMPS)/place.done,$(EQUIV_INPUTS),$(SETTINGS)))

# ============================================================================
# Stages
# ============================================================================
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
equivalence:   $(STAMPS)/equivalence.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(run_synthesis)
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(run_floorplan)
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(run_place)
	touch $@

$(STAMPS)/equivalence.done: $(STAMPS)/equivalence.sum
	$(run_equivalence)
	touch $@

# ============================================================================
# Checks
# ============================================================================
# Run on every call, on the placed design or on CHECK_DESIGN.
flow-check: $(if $(filter $(PLACED),$(CHECK_DESIGN)),place)
	$(run_flow_check)

# Slow-corner functional timing of the placed design, by module.
timing: place
	$(run_timing)

# Each check must reject a layout or setting broken on purpose.
flow-check-faults: place
	$(run_fault_checks)

# ============================================================================
# Continuous integration
# ============================================================================
# Model and cases, the sign-off command's source checks with mutants, the
# flow through placement with its checks and equivalence proof, and the
# sign-off command's early run on the placed layout.
SIGNOFF_OUT = build/signoff

ci:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	signoff run signoff/mdet.toml --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_OUT)/ci
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) equivalence
	signoff run signoff/mdet.toml --early $(BUILD_DIR)/placed.def --out $(SIGNOFF_OUT)/ci_early
