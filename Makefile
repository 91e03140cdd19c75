# subband_convolver: synthesis and layout through placement, and the checks that CI runs

include tools/tools.mk

SHELL := /bin/bash
THREADS ?= 8
DESIGN ?= design.json
NEEDS_DESIGN := $(filter-out check_tests versions clean_flow,$(or $(MAKECMDGOALS),all))
ifneq ($(NEEDS_DESIGN),)
TOP := $(shell python3 scripts/design_sources.py $(DESIGN) top)
RTL_FILES := $(shell python3 scripts/design_sources.py $(DESIGN) files)
ifeq ($(TOP),)
$(error $(DESIGN) names no top module)
endif
endif
BUILD := build/flow
HASH := $(BUILD)/hash
REPORTS := $(BUILD)/reports
SLOW_LIBS = $(foreach vt,RVT LVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQUIVALENCE_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

export DESIGN_TOP := $(TOP)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: all synth floorplan pdn global_place place flow equivalence early check_floorplan check_tests vt_share bench_sim ring_chain ci clean_flow versions FORCE
.DELETE_ON_ERROR:

all: flow

# Content stamps: a stamp's date moves only when its file's content does, so a stage is redone
# when what it reads has changed and not when a file was merely touched or rebuilt alike.
$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
stamps = $(patsubst %,$(HASH)/%.sha256,$(1))

$(HASH)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP) $(THREADS) $(FLOW_HOME)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

CONSTRAINTS := constraints/func.sdc constraints/common.sdc
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS) $(HASH)/settings.sha256

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call stamps,$(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)) $(HASH)/settings.sha256
	@mkdir -p $(@D) $(REPORTS)
	@echo "synthesis of $(TOP)"
	@start=$$(date +%s); $(call synthesize,$(@D),$(TOP),$(RTL_FILES),$(@D)/synth.log); \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
	@tee $(REPORTS)/synth.rpt < $(@D)/summary.txt
	@python3 scripts/vt_share.py $@ | tee -a $(REPORTS)/synth.rpt

$(BUILD)/instances.tcl: $(call stamps,$(DESIGN) $(RTL_FILES) scripts/module_instances.py)
	@mkdir -p $(@D)
	python3 scripts/module_instances.py $(DESIGN) $@

# Layout stages; each one saves an .odb and a DEF and restarts from the one before
define layout_stage
$(1): $(BUILD)/$(1).odb
$(BUILD)/$(1).odb: $(2) $(call stamps,flow/$(1).tcl $(LAYOUT_COMMON) $(3))
	@mkdir -p $(REPORTS)
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); $$(call layout,flow/$(1).tcl,$(BUILD)/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
endef

$(eval $(call layout_stage,floorplan,$(call stamps,$(SYNTH_NETLIST) $(BUILD)/instances.tcl),flow/scan.tcl))
$(eval $(call layout_stage,pdn,$(call stamps,$(BUILD)/floorplan.odb),))
$(eval $(call layout_stage,global_place,$(call stamps,$(BUILD)/pdn.odb $(BUILD)/instances.tcl),flow/scan.tcl))
$(eval $(call layout_stage,place,$(call stamps,$(BUILD)/global_place.odb),))

# Figures of every stage in one file
flow: place
	@for stage in floorplan pdn global_place place; do cat $(REPORTS)/$$stage.rpt; done > $(REPORTS)/stages.rpt
	@grep -h "^worst slack\|^wns\|^tns" $(REPORTS)/global_place_timing.rpt | sed 's/^/global_place /' >> $(REPORTS)/stages.rpt
	@grep -h "^worst slack\|^wns\|^tns" $(REPORTS)/place_timing.rpt | sed 's/^/place /' >> $(REPORTS)/stages.rpt
	@cat $(REPORTS)/stages.rpt

# Equivalence of the placed netlist (scan stitched, scan_en held low) with the RTL
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/place.odb
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	@$(call equivalence_reference,$(TOP),$(EQUIVALENCE_DIR)/inputs/reference.v,$(RTL_FILES),$(EQUIVALENCE_DIR)/reference.log)
	@python3 scripts/remove_ports.py $(BUILD)/place.v scan_out $(EQUIVALENCE_DIR)/inputs/placed.v
	@cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/inputs/stages
	@python3 tools/equivalence_job.py $(TOP) $(EQUIVALENCE_LIBS) > $(EQUIVALENCE_DIR)/job.yaml
	@$(call equivalence,$(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR)/equivalence.log)

# Sign-off's early checks of constraints and taps on the placed DEF
early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def

# Floorplan and scan targets on the placed design
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_64x64.lef
check_floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
		--settings flow/settings.tcl --instances $(BUILD)/instances.tcl --lef $(FLOORPLAN_LEFS) \
		| tee $(REPORTS)/check_floorplan.rpt; exit $${PIPESTATUS[0]}

# The project's checks must each fail on a known bad input
check_tests:
	@mkdir -p $(REPORTS)
	@python3 scripts/check_floorplan.py --floorplan tests/cases/check_floorplan_bad.def \
		--placed tests/cases/check_floorplan_bad.def --settings tests/cases/check_floorplan_bad_settings.tcl \
		--instances tests/cases/check_floorplan_bad_instances.tcl --lef $(FLOORPLAN_LEFS) \
		> $(REPORTS)/check_floorplan_bad.rpt; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(REPORTS)/check_floorplan_bad.rpt; echo "floorplan check did not fail on a bad input"; exit 1; fi; \
	for item in die_aspect utilization_setting delay_ram_orientation delay_ram_east_edge tap_ram_orientation \
		macro_halos pin_sides west_pins_clear_of_tap_rams scan_flops scan_chains routing_layer_settings no_shapes_above_m7; do \
		grep -q "^FAIL  $$item:" $(REPORTS)/check_floorplan_bad.rpt || { echo "floorplan check missed $$item"; exit 1; }; done
	@echo "floorplan check fails on the bad input as it should"
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad.v > $(REPORTS)/vt_share_bad.rpt 2>&1; then \
		echo "SLVT share check did not fail on a bad input"; exit 1; fi
	@grep -q "over 35%" $(REPORTS)/vt_share_bad.rpt && echo "SLVT share check fails on the bad input as it should"

vt_share: $(SYNTH_NETLIST) $(BUILD)/place.odb
	python3 scripts/vt_share.py $(SYNTH_NETLIST)
	python3 scripts/vt_share.py $(BUILD)/place.v

# The testbench and the ring chain test in the four-state simulator. The SRAM models are the
# project's: the kit's delay SRAM model ORs a write into the old word.
SIM := $(BUILD)/sim
SIM_MODELS := macros/fakeregfile_64x64.v macros/fakeram_256x64.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CLOCK_PERIOD_NS := 0.889
bench_plusargs = $(shell python3 scripts/design_sources.py $(DESIGN) plusargs $(1))

bench_sim:
	@mkdir -p $(SIM)
	@$(foreach run,$(shell python3 scripts/design_sources.py $(DESIGN) runs), \
		$(call simulate,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
		$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) $(RTL_FILES) $(SIM_MODELS),\
		$(CELL_MODELS),$(call bench_plusargs,$(run)) +period_ns=$(CLOCK_PERIOD_NS),$(SIM)/run$(run).log) \
		&& echo "bench run $(run) ($(call bench_plusargs,$(run))) passed" &&) true

ring_chain:
	@mkdir -p $(SIM)
	@$(call simulate,ring_chain_tb,tb/convolver_tb_pkg.sv $(RTL_FILES) $(SIM_MODELS) tb/ring_chain_tb.sv,\
		$(CELL_MODELS),,$(SIM)/ring_chain.log) && echo "ring chain test passed"

ci: check_tests flow check_floorplan vt_share equivalence early

versions:
	@$(TOOL_VERSIONS)

clean_flow:
	rm -rf $(BUILD)

# Clock tree, routing, GDS and hand-off views
include flow/backend.mk
