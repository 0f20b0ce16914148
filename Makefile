# ============================================================================
# Makefile
# Stages of the mdet block, redone when input content changes
# ============================================================================

RTL_DIR   ?= rtl
VARIANT   ?= base
BUILD_DIR ?= build/mdet/$(VARIANT)
THREADS   ?= 6

# ============================================================================
# Variants
# ============================================================================
# base      release 1.0's RTL, laid out with the spare-cell fabric
# drop      the final drop, laid out in the base's outline
# base-eco  base with the register-port fix, a metal-only ECO of base
# drop-eco  drop with the same fix, a metal-only ECO of drop
# A variant other than base is the frozen base with patches of eco/ applied
# to a copy of the RTL, model, testbench and cases, so the base's own files
# stay as they are. Its design file names the copies.
DROP_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch
PORT_PATCHES = eco/port_rtl.patch eco/port_tb.patch
PORT_RUNS    =
ECO_PATCHES  = $(DROP_PATCHES) $(PORT_PATCHES)
PATCHES_drop     = $(DROP_PATCHES)
PATCHES_base-eco = $(PORT_PATCHES)
PATCHES_drop-eco = $(DROP_PATCHES) $(PORT_PATCHES)
RUNS_base-eco    = $(PORT_RUNS)
RUNS_drop-eco    = $(PORT_RUNS)
PRE_ECO_base-eco = base
PRE_ECO_drop-eco = drop
# The 1.2 GHz grade (configuration mdet1200): each shipping revision of
# release 1.1, its register-port fix in the RTL, laid out anew at a clk
# period of 833 ps with the spare fabric, in release 1.1's outline.
# grade-base  base with the register-port fix
# grade-drop  drop with the register-port fix
# Its constraints and flow settings apply to the grade alone.
GRADE_PATCHES      =
PATCHES_grade-base = $(PORT_PATCHES) $(GRADE_PATCHES)
PATCHES_grade-drop = $(DROP_PATCHES) $(PORT_PATCHES) $(GRADE_PATCHES)
RUNS_grade-base    = $(PORT_RUNS)
RUNS_grade-drop    = $(PORT_RUNS)
GRADE_VARIANTS     = grade-base grade-drop
GRADE              = $(filter $(GRADE_VARIANTS),$(VARIANT))
GRADE_CONFIG       = $(if $(GRADE),flow/mdet1200.mk)
GRADE_FLOW         = $(if $(GRADE),$(GRADE_CONFIG) flow/mdet1200_scan_swap.tcl)
CONSTRAINTS        = $(if $(GRADE),constraints/mdet1200,constraints)
FUNC_SDC           = $(CONSTRAINTS)/func.sdc
FLOW_CONFIG        = $(if $(GRADE),$(GRADE_CONFIG),flow/config.mk)
FLOW_CONFIGS       = flow/config.mk $(GRADE_CONFIG)
GRADE_PERIOD_NS    = 0.833
SYNTH_SDC         ?= $(FUNC_SDC)

PATCHES      = $(PATCHES_$(VARIANT))
PORT_FIX     = $(PRE_ECO)$(GRADE)
PRE_ECO      = $(PRE_ECO_$(VARIANT))
VARIANT_DIR ?= build/mdet/$(VARIANT)
VARIANT_SRC  = $(VARIANT_DIR)/src
DROP_DIR     = build/mdet/drop
DROP_SRC     = $(DROP_DIR)/src
BASE_DEF     = build/mdet/base/final/mdet.def
BASE_NETLIST = build/mdet/base/synth/mdet.v
DROP_MODE   ?= replace
BASE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ROUTED = $(STAMPS)/route.done
ifeq ($(VARIANT),drop)
ifeq ($(DROP_MODE),eco)
ROUTED = $(STAMPS)/eco.done
endif
endif
ifneq ($(PRE_ECO),)
ROUTED = $(STAMPS)/spare_eco.done
endif
ifneq ($(PATCHES),)
DESIGN_JSON  = $(VARIANT_DIR)/design.json
SOURCE_READY = $(STAMPS)/source.done
RTL_FILES    = $(addprefix $(VARIANT_SRC)/,$(BASE_RTL))
BENCH_TB     = $(VARIANT_SRC)/tb/mdet_tb.sv
else ifeq ($(RTL_DIR),rtl)
DESIGN_JSON  = design.json
SOURCE_READY =
RTL_FILES    = $(BASE_RTL)
else
DESIGN_JSON  = design.json
SOURCE_READY =
RTL_FILES    = $(RTL_DIR)/mdet_pkg.sv \
               $(filter-out $(RTL_DIR)/mdet_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
endif

BENCH_TB     ?= tb/mdet_tb.sv
SYNTH_DIR     = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mdet.v
STAMPS        = $(BUILD_DIR)/stamps
CHECK_DESIGN ?= $(PLACED)
PICTURE      ?= $(BUILD_DIR)/final/mdet_layout.png

include tools/tools.mk

.PHONY: all source synth floorplan place equivalence equivalence-final flow-check flow-check-faults handoff-check-faults timing bench ci FORCE
all: place

# ============================================================================
# Content stamps
# ============================================================================
# STAGE.sum holds a hash of the stage's input files and settings. It is
# rewritten only when that hash changes, so make's date test on it follows
# content, not dates. A missing input stops the build.
define content_hash
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.files
	@{ cat $$@.files; echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SOURCE_INPUTS    = design.json signoff/pending scripts/variant_design.py $(PATCHES) \
                   $(wildcard rtl/*.sv model/*.py model/*.rst tb/*.sv tb/models/*.sv tests/cases/*)
SYNTH_INPUTS     = $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_SDC) $(SYNTH_TOOL_FILES)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIGS) $(GRADE_FLOW) \
                   flow/floorplan_settings.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/scan_common.tcl flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl
# The drop's floorplan check: its own utilization ceiling, no room left to
# ask of the llr region, and the base's macro places
ifeq ($(VARIANT),drop)
FLOORPLAN_INPUTS  += $(BASE_DEF) flow/drop_layout.tcl
endif
ifneq ($(filter drop drop-eco,$(VARIANT)),)
FLOORPLAN_TARGETS  = MOST_UTILIZATION=55.5 LLR_MORE_CELLS=0 BASE_DEF=$(BASE_DEF)
endif
# The grade keeps release 1.1's macro places, those of its routed base, and
# each revision its ceilings
ifeq ($(VARIANT),grade-base)
FLOORPLAN_TARGETS  = BASE_DEF=$(BASE_DEF)
endif
ifeq ($(VARIANT),grade-drop)
FLOORPLAN_TARGETS  = MOST_UTILIZATION=55.5 LLR_MORE_CELLS=0 BASE_DEF=$(BASE_DEF)
endif
ECO_INPUTS       = $(SYNTH_NETLIST) $(BASE_NETLIST) $(BASE_DEF) constraints/func.sdc flow/config.mk \
                   flow/drop_layout.tcl flow/drop_eco.tcl flow/scan_common.tcl \
                   flow/scan_stitch.tcl flow/parasitics.tcl
# The metal-only ECO of an -eco variant, on its pre-ECO variant's layout
PRE_DIR         ?= build/mdet/$(PRE_ECO)
PRE_RESULTS      = $(abspath $(PRE_DIR))/layout/results/asap7/mdet/base
ECO_DIR          = $(BUILD_DIR)/eco
USED_SPARES      = $(if $(PRE_ECO),$(ECO_DIR)/used_spares.txt)
SPARE_ECO_INPUTS = $(SYNTH_NETLIST) $(PRE_DIR)/final/mdet.v $(PRE_DIR)/final/mdet.def \
                   $(PRE_RESULTS)/5_route.odb $(PRE_RESULTS)/5_route.sdc $(PRE_RESULTS)/scan_chains.txt \
                   flow/config.mk \
                   scripts/eco_patch.py flow/eco_route.tcl
PLACE_INPUTS     = $(LAYOUT_RESULTS)/2_floorplan.odb flow/scan_common.tcl \
                   flow/scan_stitch.tcl flow/place_settings.tcl flow/regions.tcl flow/spares.tcl \
                   $(PLACE_TOOL_FILES) $(GRADE_FLOW)
CTS_INPUTS       = $(PLACED) $(FUNC_SDC) $(FLOW_CONFIGS) flow/parasitics.tcl \
                   flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_common.tcl \
                   flow/scan_restitch.tcl scripts/clock_report.tcl
GRT_INPUTS       = $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc $(FLOW_CONFIGS) \
                   flow/parasitics.tcl
ROUTE_INPUTS     = $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/5_1_grt.sdc $(FLOW_CONFIGS)
FINAL_INPUTS     = $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc $(FLOW_CONFIGS) \
                   flow/parasitics.tcl
PICTURE_INPUTS   = $(FINAL_DIR)/mdet.def scripts/layout_picture.tcl
HOLD_INPUTS      = $(LAYOUT_RESULTS)/6_final.odb scripts/hold_report.tcl
HANDOFF_INPUTS   = $(LAYOUT_RESULTS)/6_final.odb $(FINAL_DIR)/mdet.gds $(FUNC_SDC) \
                   $(CONSTRAINTS)/shift.sdc flow/handoff_views.tcl scripts/clock_latency.tcl \
                   scripts/handoff_sdc.py scripts/check_handoff_sdc.py scripts/compare_port_slack.py \
                   scripts/integration_tables.py
EQUIV_INPUTS     = $(RTL_FILES) $(BUILD_DIR)/placed.v $(EQUIV_TOOL_FILES)
EQUIV_FINAL_INPUTS = $(RTL_FILES) $(LAYOUT_RESULTS)/6_final.odb $(EQUIV_TOOL_FILES) $(ROUTED_TOOL_FILES) \
                     scripts/eco_names.py

SETTINGS = $(THREADS) $(TOOL_VERSIONS) $(FLOW_HOME)

$(eval $(call content_hash,source,,$(SOURCE_INPUTS),))
$(eval $(call content_hash,synth,$(SOURCE_READY),$(SYNTH_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,floorplan,$(STAMPS)/synth.done $(if $(filter drop,$(VARIANT)),start-layout),$(FLOORPLAN_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,place,$(STAMPS)/floorplan.done,$(PLACE_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,cts,$(STAMPS)/place.done,$(CTS_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,global_route,$(STAMPS)/cts.done,$(GRT_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,route,$(STAMPS)/global_route.done,$(ROUTE_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,eco,$(STAMPS)/synth.done,$(ECO_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,spare_eco,$(STAMPS)/synth.done start-layout,$(SPARE_ECO_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,final,$(ROUTED),$(FINAL_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,picture,$(STAMPS)/final.done,$(PICTURE_INPUTS),$(SETTINGS) $(PICTURE)))
$(eval $(call content_hash,hold_report,$(STAMPS)/final.done,$(HOLD_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,handoff,$(STAMPS)/final.done,$(HANDOFF_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,equivalence,$(STAMPS)/place.done,$(EQUIV_INPUTS),$(SETTINGS)))
$(eval $(call content_hash,equivalence_final,$(STAMPS)/final.done,$(EQUIV_FINAL_INPUTS),$(SETTINGS)))

# A layout that starts from another variant's routed layout (the drop from
# the base's, an ECO layout from its pre-ECO layout) has that one made or
# found current first.
START_LAYOUT = $(if $(PRE_ECO),$(PRE_ECO),$(if $(filter drop,$(VARIANT)),base))

.PHONY: start-layout
start-layout:
	$(if $(START_LAYOUT),$(MAKE) VARIANT=$(START_LAYOUT) final)

# ============================================================================
# Stages
# ============================================================================
.PHONY: cts global-route route eco spare-eco final picture hold-report handoff
source:       $(STAMPS)/source.done
eco:          $(STAMPS)/eco.done
spare-eco:    $(STAMPS)/spare_eco.done
synth:        $(STAMPS)/synth.done
floorplan:    $(STAMPS)/floorplan.done
place:        $(STAMPS)/place.done
cts:          $(STAMPS)/cts.done
global-route: $(STAMPS)/global_route.done
route:        $(STAMPS)/route.done
final:        $(STAMPS)/final.done
picture:      $(STAMPS)/picture.done
hold-report:  $(STAMPS)/hold_report.done
handoff:      $(STAMPS)/handoff.done
equivalence:  $(STAMPS)/equivalence.done
equivalence-final: $(STAMPS)/equivalence_final.done

# The copy is made afresh, and a patch that no longer applies stops the build
$(STAMPS)/source.done: $(STAMPS)/source.sum
	rm -rf $(VARIANT_SRC)
	mkdir -p $(VARIANT_SRC)/signoff
	cp -r rtl model tb tests design.json $(VARIANT_SRC)/
	cp signoff/pending $(VARIANT_SRC)/signoff/
	rm -rf $(VARIANT_SRC)/model/__pycache__
	for patch in $(PATCHES); do \
	  patch -p1 -s -N --batch --no-backup-if-mismatch -r - -d $(VARIANT_SRC) < $$patch || exit 1; \
	done
	python3 scripts/variant_design.py design.json $(VARIANT_SRC) $(addprefix --run ,$(RUNS_$(VARIANT))) \
	  $(if $(GRADE),--period clk=$(GRADE_PERIOD_NS) --flow-config $(GRADE_CONFIG) --sdc $(FUNC_SDC)) \
	  > $(DESIGN_JSON)
	touch $@

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(run_synthesis)
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(if $(filter drop,$(VARIANT)),$(run_drop_floorplan),$(run_floorplan))
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(run_place)
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(run_cts)
	touch $@

$(STAMPS)/global_route.done: $(STAMPS)/global_route.sum
	$(run_global_route)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(run_route)
	touch $@

# DROP_MODE=eco takes the drop's routed layout from the ECO on the base's
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	$(run_drop_eco)
	touch $@

# The -eco variants take their routed layout from the metal-only ECO of the
# pre-ECO variant's, which make signoff builds first
$(STAMPS)/spare_eco.done: $(STAMPS)/spare_eco.sum
	$(run_spare_eco)
	cp $(PRE_RESULTS)/scan_chains.txt $(LAYOUT_RESULTS)/scan_chains.txt
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(run_final)
	touch $@

# The picture goes to the build folder unless PICTURE names another file.
$(STAMPS)/picture.done: $(STAMPS)/picture.sum
	$(run_picture)
	touch $@

$(STAMPS)/hold_report.done: $(STAMPS)/hold_report.sum
	$(run_hold_report)
	touch $@

$(STAMPS)/handoff.done: $(STAMPS)/handoff.sum
	$(run_handoff)
	touch $@

$(STAMPS)/equivalence.done: $(STAMPS)/equivalence.sum
	$(run_equivalence)
	touch $@

# The same proof for the routed netlist: clock tree, hold buffers and every
# repair after placement included. In an ECO layout the spare flops that
# the ECO took are given, in the proof's copy of the netlist only, the names
# of the registers that they implement, so that registers pair by name.
$(STAMPS)/equivalence_final.done: EQ_NETLIST = $(FINAL_DIR)/mdet_equiv.v
$(STAMPS)/equivalence_final.done: EQ_STAGE = final
$(STAMPS)/equivalence_final.done: $(STAMPS)/equivalence_final.sum
	$(run_routed_netlist)
	$(if $(PRE_ECO),python3 scripts/eco_names.py $(ECO_DIR)/patch.json $(FINAL_DIR)/mdet_equiv.v)
	$(run_equivalence)
	touch $@

# Map and picture of the spare clusters of the routed layout
.PHONY: spare-map
spare-map: final
	python3 scripts/spare_map.py $(FINAL_DIR)/mdet.def $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  > $(FINAL_DIR)/spare_map.txt
	$(run_spare_picture)

# ============================================================================
# Drop cases and model
# ============================================================================
# The drop's model writes its cases in a scratch copy, and eco/cases.patch
# holds their difference from the base's cases. Run after a change to the
# model, the generator or the base's cases.
CASES_WORK = $(DROP_DIR)/cases_work
MODEL_ROOT = $(if $(PATCHES),$(VARIANT_SRC),.)

.PHONY: eco-cases model-check

eco-cases:
	rm -rf $(CASES_WORK)
	mkdir -p $(CASES_WORK)/a $(CASES_WORK)/b
	cp -r rtl model tests $(CASES_WORK)/a/
	cp -r rtl model tb tests $(CASES_WORK)/b/
	rm -rf $(CASES_WORK)/b/model/__pycache__
	for patch in eco/rtl.patch eco/model.patch eco/tb.patch; do \
	  patch -p1 -s -N --batch --no-backup-if-mismatch -r - -d $(CASES_WORK)/b < $$patch || exit 1; \
	done
	cd $(CASES_WORK)/b && python3 model/gen_cases.py
	cd $(CASES_WORK) && { diff -ruN -x README.rst a/tests/cases b/tests/cases > cases.diff; test $$? -le 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/; /^diff /d' $(CASES_WORK)/cases.diff > eco/cases.patch

# The model's own checks, and its cases regenerated and compared
model-check: $(SOURCE_READY)
	cd $(MODEL_ROOT) && python3 model/test_model.py
	cd $(MODEL_ROOT) && python3 model/gen_cases.py --check

# ============================================================================
# Checks
# ============================================================================
# Run on every call, on the placed design or on CHECK_DESIGN.
flow-check: $(if $(filter $(PLACED),$(CHECK_DESIGN)),place)
	$(run_flow_check)

# Slow-corner functional timing of the placed design, by module.
timing: place
	$(run_timing)

# Slow-corner functional slack by path group of the layout stage that
# PATH_STAGE names (3_place, 4_cts or 5_1_grt), from its database alone.
PATH_STAGE ?= 3_place

.PHONY: path-groups
path-groups:
	$(call run_path_groups,$(LAYOUT_RESULTS)/$(PATH_STAGE).odb,$(if $(filter 3_place,$(PATH_STAGE)),0,1),$(BUILD_DIR)/path_groups_$(PATH_STAGE).txt)

# Each check must reject a layout or setting broken on purpose.
flow-check-faults: place
	$(run_fault_checks)

# The hand-off checks must pass a generated SDC and reject the project's
# own SDC, which leans on the build machine, and port delays that give more
# slack than the project's.
HANDOFF_FAULTS = $(BUILD_DIR)/handoff_faults

handoff-check-faults:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff_sdc.py --sdc constraints/func.sdc --mode func --corner ss \
	  --arrival tests/handoff/project_func_ss.txt --out $(HANDOFF_FAULTS)/mdet_func_ss.sdc
	python3 scripts/check_handoff_sdc.py $(HANDOFF_FAULTS)/mdet_func_ss.sdc
	python3 scripts/compare_port_slack.py --out $(HANDOFF_FAULTS)/port_slack.txt \
	  func_ss tests/handoff/project_func_ss.txt tests/handoff/handoff_func_ss.txt
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  if python3 scripts/check_handoff_sdc.py $$sdc > $(HANDOFF_FAULTS)/check.log; then \
	    echo "check_handoff_sdc passed $$sdc: MISSED"; exit 1; \
	  fi; \
	  echo "check_handoff_sdc rejected $$sdc: $$(grep -c '^FAULT' $(HANDOFF_FAULTS)/check.log) faults"; \
	done
	@if python3 scripts/compare_port_slack.py --out $(HANDOFF_FAULTS)/midway.txt \
	  func_ss tests/handoff/project_func_ss.txt tests/handoff/midway_func_ss.txt > $(HANDOFF_FAULTS)/compare.log; then \
	  echo "compare_port_slack passed the midway delays: MISSED"; exit 1; \
	fi; \
	echo "compare_port_slack rejected the midway delays: $$(grep -c '^FAULT' $(HANDOFF_FAULTS)/compare.log) faults"

# ============================================================================
# Simulation
# ============================================================================
# The scan run shifts every chain of SCAN_NETLIST in shift mode. The reset
# run takes the RTL, or the netlist that RESET_NETLIST names.
SCAN_NETLIST  ?= $(BUILD_DIR)/placed.v
RESET_NETLIST ?=
SCAN_SIM_DIR  ?= $(BUILD_DIR)/scan_sim
RESET_SIM_DIR ?= $(BUILD_DIR)/reset_sim

# The search run compares one search unit's lists with the model's on
# SEARCH_VECTORS random operand sets.
SEARCH_SIM_DIR ?= $(BUILD_DIR)/search_sim
SEARCH_VECTORS ?= 4000

.PHONY: scan-sim reset-sim long-count search-sim

scan-sim: $(if $(filter $(BUILD_DIR)/placed.v,$(SCAN_NETLIST)),place)
	$(run_scan_sim)

reset-sim: $(if $(filter $(BUILD_DIR)/placed.v,$(RESET_NETLIST)),place)
	$(run_reset_sim)

# The testbench's counter run of about 4.3 million cycles, kept out of the
# sign-off command's runs, which gate-level runs and mutants repeat.
BENCH_PERIOD := $(if $(GRADE),$(GRADE_PERIOD_NS),$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'))
LONG_SIM_DIR ?= $(BUILD_DIR)/long_count

long-count: $(SOURCE_READY)
	$(call run_bench_test,long_count,$(LONG_SIM_DIR))

search-sim:
	$(run_search_sim)

# The bench's regmap run from one random start, dumped, and the latency of
# each of its swept register accesses (runs/grade_1200.rst, section 4.3)
REGMAP_SEED ?= 3
REGMAP_DIR  ?= $(BUILD_DIR)/regmap_trace

.PHONY: regmap-trace
regmap-trace: $(SOURCE_READY)
	$(run_regmap_trace)

# The register port's full sweeps of a patched variant, which the bench's
# runs take in a short form so that the gate-level runs stay short
PORT_SWEEP_DIR ?= $(BUILD_DIR)/port_sweep

.PHONY: port-sweep
port-sweep: $(SOURCE_READY)
	$(call run_bench_test,port_reset_stopped_clk +port_sweep=full,$(PORT_SWEEP_DIR)/stopped_clk)
	$(call run_bench_test,port_flush +port_sweep=full,$(PORT_SWEEP_DIR)/flush)

# The patched register port's crossing alone under random traffic, resets
# and clk stops, from random power-up states: with the RTL's synchronizer
# and with a model whose first stage resolves late at random, each for
# every seed. Two bad inputs must fail: release 1.0's port, and the
# power-up order that the interface specification (section 8.1) forbids.
# The flush's mutant of tests/crossing/flush_no_wait.patch is run and its
# outcome reported; a survivor does not fail the target.
CROSSING_DIR      ?= $(BUILD_DIR)/crossing
CROSSING_SEEDS    ?= 1 2 3 4 5 6 7 8
CROSSING_REQUESTS ?= 20000
CROSSING_RTL       = $(VARIANT_SRC)/rtl/reset_sync.sv $(VARIANT_SRC)/rtl/clock_gate.sv \
                     tb/models/ICGx1_ASAP7_75t_L.sv
CROSSING_PORT      = $(VARIANT_SRC)/rtl/mdet_reg_port.sv
CROSSING_SYNC      = $(VARIANT_SRC)/rtl/sync_2ff.sv
CROSSING_LATE      = tests/crossing/sync_2ff_late.sv

# $(1) log: passed, failed, or could not run (no closing line)
crossing_verdict = $$(if grep -q '^CROSSING PASS$$' $(1); then echo pass; \
                     elif grep -q '^CROSSING FAIL' $(1); then echo fail; else echo broken; fi)

.PHONY: crossing-sim
crossing-sim: $(SOURCE_READY)
	$(if $(PORT_FIX),,$(error crossing-sim runs on a variant with the register-port fix: base-eco, drop-eco, grade-base or grade-drop))
	rm -rf $(CROSSING_DIR)
	mkdir -p $(CROSSING_DIR)
	patch -s -o - $(CROSSING_PORT) tests/crossing/flush_no_wait.patch > $(CROSSING_DIR)/flush_no_wait.sv
	@status=0; \
	for seed in $(CROSSING_SEEDS); do \
	  for model in rtl late; do \
	    log=$(CROSSING_DIR)/$$model-$$seed.log; \
	    if [ $$model = rtl ]; then sync=$(CROSSING_SYNC); else sync=$(CROSSING_LATE); fi; \
	    $(call run_crossing,$$log,$(CROSSING_PORT) $$sync,$$seed,+requests=$(CROSSING_REQUESTS) +late_seed=$$seed); \
	    verdict=$(call crossing_verdict,$$log); \
	    echo "patched port, $$model synchronizer, seed $$seed: $$verdict; $$(grep -m1 '^crossing: [0-9]* requests' $$log)"; \
	    [ $$verdict = pass ] || status=1; \
	  done; \
	done; \
	log=$(CROSSING_DIR)/release_1_0.log; \
	$(call run_crossing,$$log,rtl/mdet_reg_port.sv $(CROSSING_SYNC),1,+requests=$(CROSSING_REQUESTS)); \
	verdict=$(call crossing_verdict,$$log); \
	echo "bad input, release 1.0's port, seed 1: $$verdict; $$(grep -m1 '^CROSSING FAIL at' $$log)"; \
	[ $$verdict = fail ] || status=1; \
	early=pass; \
	for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_DIR)/power_up_early-$$seed.log; \
	  $(call run_crossing,$$log,$(CROSSING_PORT) $(CROSSING_SYNC),$$seed,+requests=200 +power_up=early); \
	  verdict=$(call crossing_verdict,$$log); \
	  echo "bad input, core reset released early after power-up, seed $$seed: $$verdict $$(grep -m1 '^CROSSING FAIL at' $$log)"; \
	  [ $$verdict = broken ] && status=1; \
	  [ $$verdict = fail ] && early=fail; \
	done; \
	[ $$early = fail ] || { echo "no seed failed with the core reset released early: MISSED"; status=1; }; \
	for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_DIR)/flush_no_wait-$$seed.log; \
	  $(call run_crossing,$$log,$(CROSSING_DIR)/flush_no_wait.sv $(CROSSING_LATE),$$seed,+requests=$(CROSSING_REQUESTS) +late_seed=$$seed); \
	  verdict=$(call crossing_verdict,$$log); \
	  echo "flush mutant, late synchronizer, seed $$seed: $$verdict $$(grep -m1 '^CROSSING FAIL at' $$log)"; \
	  [ $$verdict = broken ] && status=1; \
	done; \
	exit $$status

# ============================================================================
# Bench
# ============================================================================
# Every run of the design file's bench in the simulator, from the root.
BENCH_DIR ?= $(BUILD_DIR)/bench

bench: $(SOURCE_READY)
	$(run_bench)

# ============================================================================
# Continuous integration
# ============================================================================
# Model and cases of both revisions, the hand-off checks against bad
# constraints, the bench of both patched revisions, the sign-off command's source checks with
# mutants, the reset and long counter runs, the search unit against the
# model, the flow through placement with its checks and equivalence proof,
# and the sign-off command's early run on the placed layout.
# The 1.2 GHz grade's lock, design and bench checks run beside the rest.
SIGNOFF_OUT = build/signoff

.PHONY: ci-release ci-grade
ci:
	$(MAKE) -j 2 ci-release ci-grade

ci-grade:
	$(MAKE) -j 1 VARIANT=grade-base source
	$(MAKE) -j 1 VARIANT=grade-drop source
	signoff run signoff/mdet1200.toml -D variant=base --only lock,design,bench -j 3 --out $(SIGNOFF_OUT)/ci-mdet1200-base
	signoff run signoff/mdet1200.toml -D variant=drop --only lock,design,bench -j 3 --out $(SIGNOFF_OUT)/ci-mdet1200-drop

ci-release:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	$(MAKE) VARIANT=drop model-check
	$(MAKE) handoff-check-faults
	$(MAKE) VARIANT=base-eco bench
	$(MAKE) VARIANT=base-eco port-sweep
	$(MAKE) VARIANT=base-eco crossing-sim
	$(MAKE) VARIANT=drop-eco bench
	signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci
	$(MAKE) reset-sim
	$(MAKE) long-count
	$(MAKE) search-sim
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) scan-sim
	$(MAKE) equivalence
	signoff run signoff/mdet.toml --early $(BUILD_DIR)/placed.def --out $(SIGNOFF_OUT)/ci_early

# ============================================================================
# Sign-off
# ============================================================================
# The layout to GDS, the project's own checks on the routed layout and its
# netlist, the whole sign-off run of VARIANT, and that revision's threshold
# mix and IR drop. Outside CI, as it takes about an hour a revision;
# RECORD=--record renews runs/signoff.csv.
FINAL_DIR   = $(BUILD_DIR)/final
FINAL_ODB   = $(LAYOUT_RESULTS)/6_final.odb
RECORD     ?=

# The pre-ECO layouts are signed off first, the base ahead of the drop,
# which is laid out from the base's routed layout. Each ECO layout is then
# made from its pre-ECO layout and signed off, and all four are tabulated
# side by side. signoff-variant runs the steps for the VARIANT given, and
# SIGNOFF_JOBS sets the sign-off command's parallel jobs. The ECO layouts
# are the ones that ship, so their whole runs apply the release bars too
# (nothing may be open, and the figures must match runs/signoff.csv);
# the pre-ECO layouts' runs are plain ones. The command writes the record
# only in a run without the release bars, so with RECORD=--record every
# run is a plain one, and make release applies the bars afterwards.
SIGNOFF_JOBS ?= 4

# The grade ships too, but its runs are plain ones while its open item
# stands (signoff/pending: the locked bench's regmap run at 833 ps), since
# the release bars allow nothing open; GRADE_RELEASE_BARS=1 applies them.
GRADE_RELEASE_BARS ?= 0
SIGNOFF_BARS  = $(if $(RECORD),,$(if $(PRE_ECO),--release,$(if $(GRADE),$(if $(filter 1,$(GRADE_RELEASE_BARS)),--release))))

# The sign-off configuration of VARIANT: the grade's layouts are the
# variants base and drop of signoff/mdet1200.toml
SIGNOFF_CONFIG  = $(if $(GRADE),signoff/mdet1200.toml,signoff/mdet.toml)
SIGNOFF_VARIANT = $(if $(GRADE),$(patsubst grade-%,%,$(VARIANT)),$(VARIANT))
SIGNOFF_NAME    = $(if $(GRADE),mdet1200,mdet)-$(SIGNOFF_VARIANT)

# SIGNOFF_SET selects the layouts: all of them, release-1.1's four, or the
# grade's two. The grade's two are signed off one at a time, each whole run
# with GRADE_JOBS jobs; GRADE_SIDE_BY_SIDE=1 runs them side by side, which
# at 7 jobs each, beside the writing of hand-off views, ran out of the
# machine's 47 GB (runs/grade_1200.rst, section 4.2).
SIGNOFF_SET        ?= all
GRADE_SIDE_BY_SIDE ?= 0
GRADE_JOBS         ?= 8
RELEASE_1_1        = base drop base-eco drop-eco

.PHONY: signoff signoff-variant signoff-drop signoff-grade eco-compare release release-variant
signoff:
ifneq ($(SIGNOFF_SET),grade)
	$(MAKE) VARIANT=base signoff-variant
	$(MAKE) VARIANT=drop signoff-variant
	$(MAKE) VARIANT=base-eco signoff-variant
	$(MAKE) VARIANT=drop-eco signoff-variant
endif
ifneq ($(SIGNOFF_SET),release-1.1)
	$(MAKE) signoff-grade
endif
	$(MAKE) revision-table REVISIONS="$(if $(filter grade,$(SIGNOFF_SET)),,$(RELEASE_1_1)) \
	  $(if $(filter release-1.1,$(SIGNOFF_SET)),,$(GRADE_VARIANTS))"

# The grade is frozen against release 1.1's pre-ECO layouts, which are made
# or found current first and must equal those of release 1.1 byte for byte
signoff-grade:
	$(MAKE) VARIANT=base final
	$(MAKE) VARIANT=drop final
	$(MAKE) release-1.1-check
	$(MAKE) $(if $(filter 1,$(GRADE_SIDE_BY_SIDE)),-j 2) SIGNOFF_JOBS=$(GRADE_JOBS) \
	  signoff-grade-base signoff-grade-drop

signoff-grade-%:
	$(MAKE) VARIANT=grade-$* signoff-variant

# Release 1.1's pre-ECO DEFs, as built here, against their SHA-256 sums of
# release 1.1's record; a DEF not built fails
.PHONY: release-1.1-check
release-1.1-check:
	sha256sum --check --strict runs/release_1_1_def.sha256

signoff-drop:
	$(MAKE) VARIANT=drop signoff-variant

signoff-variant: final
	$(if $(GRADE),signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) --early $(BUILD_DIR)/placed.def \
	  --out $(SIGNOFF_OUT)/early-$(SIGNOFF_NAME))
	$(MAKE) flow-check CHECK_DESIGN=$(FINAL_ODB)
	$(if $(PRE_ECO),$(MAKE) eco-compare)
	$(MAKE) equivalence-final
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/mdet.v SCAN_SIM_DIR=$(BUILD_DIR)/scan_sim_final
	$(MAKE) reset-sim
	$(MAKE) reset-sim RESET_NETLIST=$(FINAL_DIR)/mdet.v RESET_SIM_DIR=$(BUILD_DIR)/reset_sim_final
	$(MAKE) bench
	$(if $(PORT_FIX),$(MAKE) port-sweep)
	$(if $(PORT_FIX),$(MAKE) crossing-sim)
	$(MAKE) long-count
	$(MAKE) hold-report
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) $(RECORD) \
	  --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
	$(MAKE) revision-table REVISIONS=$(VARIANT) REVISION_TABLE=$(BUILD_DIR)/revision.rst

# What the ECO changed against its pre-ECO layout: it fails if a cell was
# added, removed or moved
eco-compare: final
	python3 scripts/eco_compare.py $(PRE_DIR)/final/mdet.def $(FINAL_DIR)/mdet.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --json $(ECO_DIR)/compare.json --metal-only

# The release bars of the sign-off command on both shipping revisions, the
# ECO layouts, after make signoff: nothing may be open. Each revision's run
# has a folder of its own beside the plain run's, so that both reports stay.
release:
	$(MAKE) VARIANT=base-eco release-variant
	$(MAKE) VARIANT=drop-eco release-variant
	$(MAKE) VARIANT=grade-base release-variant
	$(MAKE) VARIANT=grade-drop release-variant

release-variant: final
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) --release \
	  --out $(SIGNOFF_OUT)/release-$(SIGNOFF_NAME)

# ============================================================================
# Revisions
# ============================================================================
# Threshold mix and IR drop of each revision, from its final DEF and the
# report of its whole sign-off run. A revision that has either missing
# fails the table.
REVISIONS      ?= base drop base-eco drop-eco grade-base grade-drop
signoff_name    = $(if $(filter grade-%,$(1)),$(patsubst grade-%,mdet1200-%,$(1)),mdet-$(1))
REVISION_TABLE ?= build/revisions.rst

.PHONY: revision-table
revision-table:
	python3 scripts/revision_table.py $(addprefix --lef ,$(SC_LEFS)) \
	  $(foreach revision,$(REVISIONS),--revision \
	    $(revision)=build/mdet/$(revision)/final/mdet.def,$(SIGNOFF_OUT)/$(call signoff_name,$(revision))/report.json) \
	  --out $(REVISION_TABLE)
	cat $(REVISION_TABLE)
