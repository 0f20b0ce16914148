# ============================================================================
# tools.mk
# Tool calls for synthesis, layout, checks and equivalence
# ============================================================================
# Included by the top Makefile, which decides when each stage runs. Every
# tool is named here and nowhere else.

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

# Tool versions and tool files count as inputs of the stages that use them.
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; \
                   $(EQCHECK) --version 2>&1 | head -1)
SYNTH_TOOL_FILES = tools/synth.tcl $(if $(GRADE),tools/synth_mdet1200.tcl)
SYNTH_SCRIPT     = $(if $(GRADE),tools/synth_mdet1200.tcl,tools/synth.tcl)
PLACE_TOOL_FILES = tools/placed_views.tcl
EQUIV_TOOL_FILES = tools/eqcheck.yaml
ROUTED_TOOL_FILES = tools/routed_netlist.tcl

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS    = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                 $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
               $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
FAST_LIBS    = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                 $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))) \
               $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

LAYOUT_HOME    = $(abspath $(BUILD_DIR)/layout)
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/asap7/mdet/base
PLACED         = $(LAYOUT_RESULTS)/3_place.odb
LAYOUT_LOGS    = $(LAYOUT_HOME)/logs/asap7/mdet/base

# The flow's steps are given as goals in their order, so its make runs one
# job at a time even under a parallel caller.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       OPENROAD_EXE=$(LAYPNR) \
       WORK_HOME=$(LAYOUT_HOME) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
       NUM_CORES=$(THREADS) $(if $(GRADE),MDET_REVISION=$(SIGNOFF_VARIANT))

# Runs a command with its output in a log, and prints the log's end if it fails.
logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# ============================================================================
# Synthesis
# ============================================================================
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call logged,PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(abspath $(RTL_FILES))" \
	  SDC_FILE=$(abspath $(SYNTH_SDC)) SYNTH_DIR=$(abspath $(SYNTH_DIR)) \
	  THREADS=$(THREADS) $(GATESYN) $(SYNTH_SCRIPT),$(SYNTH_DIR)/synth.log)
endef

# ============================================================================
# Layout
# ============================================================================
# The netlist enters the stock flow as its synthesis result, so the stock
# synthesis step only reads it. The do- targets run each step whatever the
# file dates say, as the Makefile's content stamps decide when to run.
define run_floorplan
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call logged,$(ORFS) do-1_synth do-floorplan,$(BUILD_DIR)/floorplan.log)
endef

# The drop's floorplan is the base's, read from its routed DEF by
# flow/drop_layout.tcl onto the drop's netlist, so the stock floorplan step
# does not run for it.
define run_drop_floorplan
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call logged,DROP_MODE=replace BASE_DEF=$(BASE_DEF) NETLIST=$(SYNTH_NETLIST) \
	  SDC_FILE=$(FUNC_SDC) LEF_FILES="$(SC_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
	  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L TIE_CELLS="TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H" \
	  RESULT=$(LAYOUT_RESULTS)/2_floorplan.odb RESULT_SDC=$(LAYOUT_RESULTS)/2_floorplan.sdc \
	  $(LAYPNR) -exit -threads $(THREADS) flow/drop_layout.tcl,$(BUILD_DIR)/floorplan.log)
	grep -E 'FLW-09(11|20|83)|TAP-000' $(BUILD_DIR)/floorplan.log
endef

# The drop's ECO option: the base's routed DEF with the drop's changed logic
# put in, placed and routed incrementally, as the routed database of the
# stock flow, from which make final goes on.
FILL_CELLS = $(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
               DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ \
               DECAPx10_ASAP7_75t_))

define run_drop_eco
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call logged,DROP_MODE=eco BASE_DEF=$(BASE_DEF) NETLIST=$(SYNTH_NETLIST) \
	  BASE_NETLIST=$(BASE_NETLIST) SDC_FILE=$(FUNC_SDC) LEF_FILES="$(SC_LEFS)" \
	  LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	  RESULT=$(LAYOUT_RESULTS)/5_route.odb RESULT_SDC=$(LAYOUT_RESULTS)/5_route.sdc \
	  $(LAYPNR) -exit -threads $(THREADS) flow/drop_layout.tcl,$(BUILD_DIR)/eco.log)
	grep -E 'FLW-09(8|9)|DRT-0199' $(BUILD_DIR)/eco.log | tail -8
endef

define run_place
	$(call logged,$(ORFS) do-place,$(BUILD_DIR)/place.log)
	$(call logged,PLACED=$(PLACED) DEF=$(abspath $(BUILD_DIR))/placed.def \
	  NETLIST=$(abspath $(BUILD_DIR))/placed.v \
	  $(LAYPNR) -exit -threads $(THREADS) tools/placed_views.tcl,$(BUILD_DIR)/placed_views.log)
endef

# Clock tree, with the memories hung on it and timing repaired in the
# hook after it, then the tree's figures at both corners.
define run_cts
	$(call logged,$(ORFS) do-cts,$(BUILD_DIR)/cts.log)
	$(call run_clock_report,$(LAYOUT_RESULTS)/4_cts.odb,cts)
endef

# $(1) design and $(2) stage name, with estimated wires
define run_clock_report
	$(call logged,LIB_FILES="$(SLOW_LIBS)" DESIGN=$(1) SDC_FILE=$(FUNC_SDC) \
	  RC_FILE=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(BUILD_DIR)/clock_$(2)_slow.txt \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/clock_report.tcl,$(BUILD_DIR)/clock_$(2)_slow.log)
	$(call logged,LIB_FILES="$(FAST_LIBS)" DESIGN=$(1) SDC_FILE=$(FUNC_SDC) \
	  RC_FILE=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(BUILD_DIR)/clock_$(2)_fast.txt \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/clock_report.tcl,$(BUILD_DIR)/clock_$(2)_fast.log)
	head -4 $(BUILD_DIR)/clock_$(2)_slow.txt
endef

# Global route, with repair on its estimates
define run_global_route
	$(call logged,$(ORFS) do-grt,$(BUILD_DIR)/global_route.log)
	grep -E 'GRT-0096|overflow|^(tns|wns|worst slack)' $(LAYOUT_LOGS)/5_1_grt.log | tail -8
endef

# Detailed route and filler cells
define run_route
	$(call logged,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(BUILD_DIR)/route.log)
endef

# Final report, extraction, GDS stream, and the DEF and GDS for sign-off
FINAL_DIR = $(BUILD_DIR)/final

define run_final
	$(call logged,$(ORFS) do-finish,$(BUILD_DIR)/final.log)
	$(call logged,$(ORFS) do-gds,$(BUILD_DIR)/gds.log)
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/mdet.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/mdet.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/mdet.v
endef

# Hold buffers of the final layout, by the pins behind them
define run_hold_report
	$(call logged,DESIGN=$(LAYOUT_RESULTS)/6_final.odb REPORT=$(FINAL_DIR)/hold_buffers.txt \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/hold_report.tcl,$(BUILD_DIR)/hold_report.log)
	cat $(FINAL_DIR)/hold_buffers.txt
endef

# Hand-off views: the routed layout, its netlist and parasitics, the
# constraints by mode and corner with plain port delays, an abstract, and
# one timing view for each corner, each written in a session of its own from
# that corner's functional constraints without the port driving cell, which
# the block's user supplies. The integration tables come from the same
# sessions.
HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_FIGURES = $(BUILD_DIR)/handoff_figures

# $(1) corner's Liberty, $(2) SDC, $(3) report, in a laypnr session of its own
define run_clock_latency
	$(call logged,LIB_FILES="$(1)" DESIGN=$(LAYOUT_RESULTS)/6_final.odb SDC_FILE=$(2) \
	  SPEF=$(LAYOUT_RESULTS)/6_final.spef REPORT=$(3) \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/clock_latency.tcl,$(basename $(3)).log)
endef

# $(1) mode, $(2) corner, $(3) its Liberty: clock arrival under the project's
# SDC, the hand-off SDC with plain port delays, and its port slack again
define run_handoff_sdc
	$(call run_clock_latency,$(3),$(CONSTRAINTS)/$(1).sdc,$(HANDOFF_FIGURES)/project_$(1)_$(2).txt)
	python3 scripts/handoff_sdc.py --sdc $(CONSTRAINTS)/$(1).sdc --mode $(1) --corner $(2) \
	  --arrival $(HANDOFF_FIGURES)/project_$(1)_$(2).txt --out $(HANDOFF_DIR)/mdet_$(1)_$(2).sdc
	$(call run_clock_latency,$(3),$(HANDOFF_DIR)/mdet_$(1)_$(2).sdc,$(HANDOFF_FIGURES)/handoff_$(1)_$(2).txt)
endef

HANDOFF_CASES = $(foreach case,func_ss func_ff shift_ss shift_ff,$(case) \
                $(HANDOFF_FIGURES)/project_$(case).txt $(HANDOFF_FIGURES)/handoff_$(case).txt)

define run_handoff
	rm -rf $(HANDOFF_DIR) $(HANDOFF_FIGURES)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_FIGURES)
	cp $(FINAL_DIR)/mdet.gds $(FINAL_DIR)/mdet.v $(HANDOFF_DIR)/
	cp $(LAYOUT_RESULTS)/6_final.spef $(HANDOFF_DIR)/mdet.spef
	$(call run_handoff_sdc,func,ss,$(SLOW_LIBS))
	$(call run_handoff_sdc,func,ff,$(FAST_LIBS))
	$(call run_handoff_sdc,shift,ss,$(SLOW_LIBS))
	$(call run_handoff_sdc,shift,ff,$(FAST_LIBS))
	python3 scripts/check_handoff_sdc.py $(HANDOFF_DIR)/mdet_*.sdc
	python3 scripts/compare_port_slack.py --out $(HANDOFF_FIGURES)/port_slack.txt $(HANDOFF_CASES)
	sed '/set_driving_cell/d' $(HANDOFF_DIR)/mdet_func_ss.sdc > $(HANDOFF_FIGURES)/views_ss.sdc
	sed '/set_driving_cell/d' $(HANDOFF_DIR)/mdet_func_ff.sdc > $(HANDOFF_FIGURES)/views_ff.sdc
	$(call logged,LIB_FILES="$(SLOW_LIBS)" DESIGN=$(LAYOUT_RESULTS)/6_final.odb \
	  SDC_FILE=$(HANDOFF_FIGURES)/views_ss.sdc SPEF=$(HANDOFF_DIR)/mdet.spef CORNER=ss \
	  LIBERTY=$(HANDOFF_DIR)/mdet_ss.lib LEF=$(HANDOFF_DIR)/mdet.lef \
	  $(LAYPNR) -exit -threads $(THREADS) flow/handoff_views.tcl,$(BUILD_DIR)/handoff_ss.log)
	$(call logged,LIB_FILES="$(FAST_LIBS)" DESIGN=$(LAYOUT_RESULTS)/6_final.odb \
	  SDC_FILE=$(HANDOFF_FIGURES)/views_ff.sdc SPEF=$(HANDOFF_DIR)/mdet.spef CORNER=ff \
	  LIBERTY=$(HANDOFF_DIR)/mdet_ff.lib \
	  $(LAYPNR) -exit -threads $(THREADS) flow/handoff_views.tcl,$(BUILD_DIR)/handoff_ff.log)
	python3 scripts/integration_tables.py --def $(FINAL_DIR)/mdet.def \
	  --chains $(LAYOUT_RESULTS)/scan_chains.txt \
	  --arrival ss=$(HANDOFF_FIGURES)/project_func_ss.txt --arrival ff=$(HANDOFF_FIGURES)/project_func_ff.txt \
	  --port-slack $(HANDOFF_FIGURES)/port_slack.txt --out $(HANDOFF_FIGURES)/integration_tables.rst
	ls -l $(HANDOFF_DIR)
endef

# Picture of the final layout, drawn by OpenROAD from the DEF
OPENROAD ?= openroad

define run_picture
	mkdir -p $(dir $(PICTURE))
	$(call logged,QT_QPA_PLATFORM=offscreen LEF_FILES="$(SC_LEFS)" DEF=$(FINAL_DIR)/mdet.def \
	  IMAGE=$(abspath $(PICTURE)) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/layout_picture.tcl,$(BUILD_DIR)/picture.log)
endef

# The spare clusters, and those that an ECO took in a second colour
define run_spare_picture
	$(call logged,QT_QPA_PLATFORM=offscreen LEF_FILES="$(SC_LEFS)" DEF=$(FINAL_DIR)/mdet.def \
	  IMAGE=$(abspath $(FINAL_DIR))/spare_map.png USED_SPARES=$(USED_SPARES) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/spare_picture.tcl,$(BUILD_DIR)/spare_picture.log)
endef

# ============================================================================
# Checks
# ============================================================================
# Both checks run, and the target fails if either finds a fault.
define run_flow_check
	mkdir -p $(BUILD_DIR)/checks
	@status=0; \
	LIB_FILES="$(SLOW_LIBS)" DESIGN=$(CHECK_DESIGN) SDC_FILE=$(FUNC_SDC) \
	  RC_FILE=$(PLATFORM_DIR)/setRC.tcl REPORT=$(BUILD_DIR)/checks/flow.txt USED_SPARES=$(USED_SPARES) \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/check_flow.tcl \
	  > $(BUILD_DIR)/checks/flow.log 2>&1 || status=1; \
	grep -E '^(FAULT|check_flow)' $(BUILD_DIR)/checks/flow.log; \
	DESIGN=$(CHECK_DESIGN) FLOW_CONFIG=flow/config.mk REPORT=$(BUILD_DIR)/checks/floorplan.txt \
	  USED_SPARES=$(USED_SPARES) \
	  $(FLOORPLAN_TARGETS) $(LAYPNR) -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/checks/floorplan.log 2>&1 || status=1; \
	grep -v -E '^(read|generated|\[INFO)' $(BUILD_DIR)/checks/floorplan.log; \
	exit $$status
endef

# ============================================================================
# Timing
# ============================================================================
define run_timing
	$(call logged,LIB_FILES="$(SLOW_LIBS)" DESIGN=$(PLACED) SDC_FILE=$(FUNC_SDC) \
	  RC_FILE=$(PLATFORM_DIR)/setRC.tcl REPORT=$(BUILD_DIR)/timing.txt \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/report_timing.tcl,$(BUILD_DIR)/timing.log)
	sed -n '1,/^worst paths/p' $(BUILD_DIR)/timing.txt
endef

# $(1) design, $(2) 1 where its clock tree is built, $(3) report: slack by
# path group, with the project's wire values
define run_path_groups
	$(call logged,LIB_FILES="$(SLOW_LIBS)" DESIGN=$(1) SDC_FILE=$(FUNC_SDC) RC_FILE=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  TREE=$(2) REPORT=$(3) $(LAYPNR) -exit -threads $(THREADS) scripts/path_groups.tcl,$(basename $(3)).log)
	cat $(3)
endef

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
# EQ_NETLIST is the netlist proved against the RTL, and EQ_STAGE names the
# layout stage that it comes from: the placed netlist by default, the
# routed one for equivalence-final. Each stage's job has a folder of its
# own.
EQ_NETLIST ?= $(BUILD_DIR)/placed.v
EQ_STAGE   ?=
EQ_FOLDER   = eqcheck$(if $(EQ_STAGE),_$(EQ_STAGE))
EQ_DIR      = $(realpath $(BUILD_DIR))/$(EQ_FOLDER)

define run_equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call logged,$(GATESYN) ref --top mdet --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(abspath $(RTL_FILES)),$(EQ_DIR)/ref.log)
	sed -e "s|LIBERTY_FILES|$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')|" \
	    -e "s|THREADS|$(THREADS)|" -e '/^#/d' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -3 run.log; exit $$status
endef

# ============================================================================
# Metal-only ECO
# ============================================================================
# The changed netlist's logic beyond the pre-ECO layout's nets is mapped
# onto the cell types of the spare fabric, the mapped cells are given to
# the nearest free spares, and the router rewires them in the pre-ECO
# routed database. Nothing is placed.
SPARE_CELLS    = NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 BUFx2 AO22x1
ECO_MAP_LIBS   = $(foreach group,INVBUF SIMPLE AO OA, \
                   $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*)))
ECO_PATCH_ARGS = --new $(SYNTH_NETLIST) --layout $(PRE_DIR)/final/mdet.v \
                 $(addprefix --liberty ,$(filter-out $(LIB_DIR)/fake%,$(SLOW_LIBS))) \
                 --lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                 --constant scan_en=0 --state $(ECO_DIR)/cone.json

define run_spare_eco
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR) $(LAYOUT_RESULTS)
	python3 scripts/eco_patch.py cone $(ECO_PATCH_ARGS) \
	  $(foreach cell,$(SPARE_CELLS),--allow $(cell)_ASAP7_75t_L) \
	  --verilog $(ECO_DIR)/cone.v --barred $(ECO_DIR)/barred.txt > $(ECO_DIR)/cone.log 2>&1 \
	  || { cat $(ECO_DIR)/cone.log; exit 1; }
	cat $(ECO_DIR)/cone.log
	$(call logged,$(GATESYN) --top eco_cone $(addprefix --lib ,$(ECO_MAP_LIBS)) --goal area \
	  $$(sed 's/^/--dont-use /' $(ECO_DIR)/barred.txt) -o $(ECO_DIR)/mapped.v $(ECO_DIR)/cone.v,$(ECO_DIR)/map.log)
	python3 scripts/eco_patch.py patch $(ECO_PATCH_ARGS) --def $(PRE_DIR)/final/mdet.def \
	  --mapped $(ECO_DIR)/mapped.v --tcl $(ECO_DIR)/edits.tcl --report $(ECO_DIR)/patch.json \
	  --used $(ECO_DIR)/used_spares.txt > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log
	$(call logged,LIB_FILES="$(SLOW_LIBS)" PRE_DB=$(PRE_RESULTS)/5_route.odb ECO_EDITS=$(ECO_DIR)/edits.tcl \
	  RESULT_DB=$(LAYOUT_RESULTS)/5_route.odb RESULT_NETS=$(ECO_DIR)/rerouted.txt \
	  $(LAYPNR) -exit -threads $(THREADS) flow/eco_route.tcl,$(BUILD_DIR)/eco_route.log)
	grep -E 'FLW-093|DRT-0199' $(BUILD_DIR)/eco_route.log | tail -3
	cp $(PRE_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/5_route.sdc
endef

# Netlist of the routed layout, without scan outputs, taps, fill and decap
define run_routed_netlist
	$(call logged,FINAL=$(LAYOUT_RESULTS)/6_final.odb NETLIST=$(FINAL_DIR)/mdet_equiv.v \
	  $(LAYPNR) -exit -threads $(THREADS) tools/routed_netlist.tcl,$(BUILD_DIR)/routed_netlist.log)
endef

# ============================================================================
# Checks on faulty layouts
# ============================================================================
# Each fault breaks one rule, and the check named with it must reject it.
FLOORPLAN_FAULTS = pin_north pin_order macro_flipped fifo_middle halo_open utilization region_order scan_domain outline
FLOW_FAULTS      = macro_orient macro_overlap macro_offgrid macro_outside supply_open
SC_LEFS          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FAULT_DIR        = $(BUILD_DIR)/faults

# $(1) check, $(2) case, $(3) design, then environment for the check.
define expect_fault
	if LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(SC_LEFS)" DESIGN=$(3) \
	  RC_FILE=$(PLATFORM_DIR)/setRC.tcl REPORT=$(FAULT_DIR)/$(2).txt $(4) \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/$(1).tcl > $(FAULT_DIR)/$(2).log 2>&1; then \
	  echo "$(1) passed $(2): MISSED" | tee -a $(FAULT_DIR)/summary.txt; status=1; \
	else \
	  echo "$(1) rejected $(2): $$(grep -m1 '^FAULT' $(FAULT_DIR)/$(2).log)" | tee -a $(FAULT_DIR)/summary.txt; \
	fi;
endef

define run_fault_checks
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	@for fault in $(FLOORPLAN_FAULTS) $(FLOW_FAULTS); do \
	  DESIGN=$(PLACED) FAULT=$$fault OUT=$(FAULT_DIR)/$$fault.def \
	    $(LAYPNR) -exit -threads $(THREADS) scripts/make_faults.tcl > $(FAULT_DIR)/$$fault.make.log 2>&1 \
	    || { tail -5 $(FAULT_DIR)/$$fault.make.log; exit 1; }; \
	done
	sed -e 's/^\(export MAX_ROUTING_LAYER *= *\).*/\1M8/' flow/config.mk > $(FAULT_DIR)/layers.mk
	echo 'set_false_path -to [get_ports no_such_port]' | cat $(FUNC_SDC) - > $(FAULT_DIR)/nothing.sdc
	grep -v 'llr_out$$' $(FUNC_SDC) > $(FAULT_DIR)/unconstrained.sdc
	@status=0; \
	$(foreach fault,$(FLOORPLAN_FAULTS),$(call expect_fault,check_floorplan,$(fault),$(FAULT_DIR)/$(fault).def,FLOW_CONFIG=flow/config.mk)) \
	$(call expect_fault,check_floorplan,layers,$(BUILD_DIR)/placed.def,FLOW_CONFIG=$(FAULT_DIR)/layers.mk) \
	$(foreach fault,$(FLOW_FAULTS),$(call expect_fault,check_flow,$(fault),$(FAULT_DIR)/$(fault).def,SDC_FILE=$(FUNC_SDC))) \
	$(call expect_fault,check_flow,sdc_nothing,$(BUILD_DIR)/placed.def,SDC_FILE=$(FAULT_DIR)/nothing.sdc) \
	$(call expect_fault,check_flow,sdc_unconstrained,$(BUILD_DIR)/placed.def,SDC_FILE=$(FAULT_DIR)/unconstrained.sdc) \
	exit $$status
endef

# ============================================================================
# Simulation
# ============================================================================
# Every bench runs in four states. A netlist runs on the kit's RVT cell
# models, renamed for its LVT and SLVT cells, with the project's models of
# the clock gate and the macros, and without specify blocks.
POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 900
SIM_OPTIONS  = --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps
CELL_MODELS  = $(PLATFORM_DIR)/verilog/stdcell
OWN_MODELS   = $(wildcard tb/models/*.sv)

# $(1) folder of the renamed models
define gate_models
	python3 scripts/gate_models.py --kit $(CELL_MODELS) --flavour L --flavour SL \
	  --skip tb/models --out $(1)/cells.v
endef

# The bench's regmap run on the RTL from the random two-state start
# REGMAP_SEED, dumped to depth 3, then each swept access's latency read from
# the dump by scripts/regmap_trace.py; the bench's own verdict is printed,
# and the target fails if the latencies differ or if the script misses the
# dropped synchronized request of its bad input.
define run_regmap_trace
	rm -rf $(REGMAP_DIR)
	mkdir -p $(REGMAP_DIR)
	timeout -k 10 $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --seed $(REGMAP_SEED) --timescale 1ns/1ps \
	  --two-state=random:$(REGMAP_SEED) $(RTL_FILES) $(OWN_MODELS) $(BENCH_TB) --top mdet_tb +test=regmap \
	  +period_ns=$(BENCH_PERIOD) -vcd $(REGMAP_DIR)/regmap.vcd --public-depth 3 > $(REGMAP_DIR)/run.log 2>&1 || true
	grep -E '^bench: a beat at|^BENCH (PASS|FAIL)' $(REGMAP_DIR)/run.log
	python3 scripts/regmap_trace.py $(REGMAP_DIR)/regmap.vcd > $(REGMAP_DIR)/trace.txt
	tail -1 $(REGMAP_DIR)/trace.txt
	@if python3 scripts/regmap_trace.py $(REGMAP_DIR)/regmap.vcd --drop-seen -5 > $(REGMAP_DIR)/bad.txt; then \
	  echo "regmap_trace passed a dropped request: MISSED"; exit 1; fi; \
	echo "regmap_trace rejected a dropped request: $$(tail -1 $(REGMAP_DIR)/bad.txt)"
	rm -f $(REGMAP_DIR)/regmap.vcd
endef

# $(1) log, $(2) name on the bench's closing line, $(3) simulator arguments.
# A run passes only if it exits 0 in time and its closing line counts no
# failure, so a crash, a time-out or a bench cut short fails.
define simulate
	@status=0; \
	timeout -k 10 $(SIM_TIMEOUT) $(POPPY) sim $(SIM_OPTIONS) $(3) > $(1) 2>&1 || status=$$?; \
	grep -v -E ': warning: |^ +Time: ' $(1) | tail -40; \
	if [ $$status -eq 124 ]; then echo "time-out after $(SIM_TIMEOUT) s"; fi; \
	grep -q -E '^$(2): [0-9]+ passed, 0 failed$$' $(1) || status=1; \
	echo "$(2) run exit $$status, log $(1)"; \
	exit $$status
endef

# Each run of the design file's bench in four states, with the macros'
# models. A run passes only if the simulator exits 0 in time and the bench's
# last line is BENCH PASS with no BENCH FAIL before it.
MACRO_MODELS = tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv

define run_bench
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + design["bench"]["files"])); \
	  open(sys.argv[2], "w").write("\n".join(design["bench"]["plusargs"]) + "\n")' \
	  $(DESIGN_JSON) $(BENCH_DIR)/runs.txt > $(BENCH_DIR)/files.f
	@status=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',-'); run=0; \
	  timeout -k 10 $(SIM_TIMEOUT) $(POPPY) sim $(SIM_OPTIONS) -f $(BENCH_DIR)/files.f $(MACRO_MODELS) \
	    --top mdet_tb $$plusargs > $(BENCH_DIR)/$$name.log 2>&1 || run=$$?; \
	  last=$$(grep -v -E ': warning: |^ +Time: |^$$' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ $$run -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    echo "$$plusargs: FAIL (exit $$run) $$last"; status=1; \
	  else \
	    echo "$$plusargs: PASS $$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt | tee $(BENCH_DIR)/summary.txt; \
	! grep -q ': FAIL' $(BENCH_DIR)/summary.txt
endef

# The register port's crossing alone (tests/crossing/reg_port_tb.sv): the
# port, its synchronizers and the reset synchronizers start from a random
# two-state power-up state drawn from the run's seed. $(1) log, $(2) the
# port's RTL and the synchronizer model, $(3) seed, $(4) plusargs. The
# caller reads the log: only a run that exits 0 with the bench's closing
# line counts.
define run_crossing
	timeout -k 10 $(SIM_TIMEOUT) $(POPPY) sim --threads 1 --seed $(SIM_SEED) --timescale 1ns/1ps \
	  --two-state=random:$(3) --two-state-module mdet_reg_port --two-state-module sync_2ff \
	  --two-state-module reset_sync $(2) $(CROSSING_RTL) tests/crossing/reg_port_tb.sv \
	  --top reg_port_tb +seed=$(3) $(4) > $(1) 2>&1
endef

# Chains are traced from scan_in to scan_out in the netlist itself
define run_scan_sim
	rm -rf $(SCAN_SIM_DIR)
	mkdir -p $(SCAN_SIM_DIR)
	@timeout $(SIM_TIMEOUT) python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_SIM_DIR)/chains.f \
	  > $(SCAN_SIM_DIR)/chains.txt; status=$$?; cat $(SCAN_SIM_DIR)/chains.txt; exit $$status
	$(call gate_models,$(SCAN_SIM_DIR))
	$(call simulate,$(SCAN_SIM_DIR)/scan.log,scan_shift,$(SCAN_SIM_DIR)/cells.v $(OWN_MODELS) \
	  $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv -f $(SCAN_SIM_DIR)/chains.f --top scan_shift_tb -nospecify)
endef

# The search unit's lists against the model's on random operands, with the
# unit's own files
SEARCH_FILES = $(filter %/mdet_pkg.sv %/clock_gate.sv %/mdet_search_unit.sv \
                 %/mdet_search_level1.sv %/mdet_search_level2.sv %/mdet_search_engine.sv \
                 %/mdet_search_terms.sv %/mdet_search_lane.sv %/mdet_search_residual.sv \
                 %/mdet_search_magnitude.sv %/mdet_sorter.sv %/mdet_sorter_merge.sv \
                 %/mdet_sorter_rank.sv,$(RTL_FILES))

define run_search_sim
	rm -rf $(SEARCH_SIM_DIR)
	mkdir -p $(SEARCH_SIM_DIR)
	python3 tests/search/make_vectors.py --count $(SEARCH_VECTORS) --out $(SEARCH_SIM_DIR)
	$(call simulate,$(SEARCH_SIM_DIR)/search.log,search_unit,$(SEARCH_FILES) $(OWN_MODELS) \
	  tests/search/search_unit_tb.sv --top search_unit_tb +vectors=$(SEARCH_SIM_DIR))
endef

define run_reset_sim
	rm -rf $(RESET_SIM_DIR)
	mkdir -p $(RESET_SIM_DIR)
	$(if $(RESET_NETLIST),$(call gate_models,$(RESET_SIM_DIR)))
	$(call simulate,$(RESET_SIM_DIR)/reset.log,reset,$(if $(RESET_NETLIST), \
	  $(RESET_SIM_DIR)/cells.v $(OWN_MODELS) $(RESET_NETLIST) -nospecify,$(RTL_FILES) $(OWN_MODELS)) \
	  tests/reset/reset_tb.sv --top reset_tb)
endef

# $(1) run of the block's own bench and $(2) its folder, on the RTL, on the
# folder that RTL_DIR names or on the drop's copy. It passes only if the
# simulator exits 0 in time, no line reports a failure and the log ends on
# the bench's pass line.
define run_bench_test
	rm -rf $(2)
	mkdir -p $(2)
	@status=0; start=$$(date +%s); \
	timeout -k 10 $(SIM_TIMEOUT) $(POPPY) sim $(SIM_OPTIONS) $(RTL_FILES) $(OWN_MODELS) $(BENCH_TB) \
	  --top mdet_tb +test=$(1) +period_ns=$(BENCH_PERIOD) > $(2)/run.log 2>&1 || status=$$?; \
	grep -v -E ': warning: |^ +Time: |^bench: loaded ' $(2)/run.log | tail -40; \
	if [ $$status -eq 124 ]; then echo "time-out after $(SIM_TIMEOUT) s"; fi; \
	if grep -q 'BENCH FAIL' $(2)/run.log; then status=1; fi; \
	[ "$$(grep -v '^ *$$' $(2)/run.log | tail -1)" = "BENCH PASS" ] || status=1; \
	echo "$(1) run exit $$status in $$(( $$(date +%s) - start )) s, log $(2)/run.log"; \
	exit $$status
endef
