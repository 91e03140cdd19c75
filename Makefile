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
REVISION ?= 1.0
HASH := $(BUILD)/hash
REPORTS := $(BUILD)/reports
SLOW_LIBS = $(foreach vt,$(SYNTH_VT) $(filter-out $(SYNTH_VT),$(LAYOUT_VT)),$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
# The tap SRAM is the 64-word register file up to revision 1.5 and the 128-word one from 2.0
TAP_RAM = fakeregfile_64x64
export MACRO_MASTERS = fakeram_256x64 $(TAP_RAM)
MACRO_LIBS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIVALENCE_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

export DESIGN_TOP := $(TOP)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: all synth floorplan pdn global_place place flow equivalence early check_floorplan check_tests vt_share bench_sim shadow_hold ring_chain ci clean_flow versions power_sources signoff FORCE
.PHONY: check_utilization check_floorplan_final check_clock_tree check_fanout scan_shift reset_x_check latency_netlist project_checks
.PHONY: signoff_revision signoff_run
.DELETE_ON_ERROR:

# Revision 1.1 is an ECO on the routed 1.0 block. Its RTL and testbench are 1.0's with the patches of
# eco/ applied to a copy, and its layout starts from 1.0's finished database, so a make of its own
# runs it with these settings.
ECO_SOURCES := build/eco/src
ECO_BUILD := build/eco/flow
START_BUILD := build/flow
ECO_MAKE = $(MAKE) --no-print-directory REVISION=1.1 BUILD=$(ECO_BUILD) DESIGN=$(ECO_SOURCES)/design.json THREADS=$(THREADS)

# Release 1.2 is revision 1.1's RTL built afresh as the 1.25 GHz speed grade, with its own
# constraints and stage settings, in a build of its own
GRADE_SOURCES := build/grade/src
GRADE_BUILD := build/grade/flow
GRADE_MAKE = $(MAKE) --no-print-directory REVISION=1.2 BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_SOURCES)/design.json THREADS=$(THREADS)
# Release 1.3 is a metal-only ECO of the supply straps over the tap SRAMs, on the finished databases
# of revision 1.1 and of the 1.25 GHz grade, each in a build of its own
SUPPLY_BUILD := build/supply/flow
GRADE_SUPPLY_BUILD := build/grade_supply/flow
SUPPLY_MAKE = $(MAKE) --no-print-directory REVISION=1.3 BUILD=$(SUPPLY_BUILD) DESIGN=$(ECO_SOURCES)/design.json THREADS=$(THREADS)
GRADE_SUPPLY_MAKE = $(MAKE) --no-print-directory REVISION=1.3-1g25 BUILD=$(GRADE_SUPPLY_BUILD) DESIGN=$(GRADE_SOURCES)/design.json THREADS=$(THREADS)
# Release 1.4 is revision 1.1's RTL laid out afresh at 1.125 GHz on the compact outline, in a build of
# its own
COMPACT_SOURCES := build/compact/src
COMPACT_BUILD := build/compact/flow
COMPACT_MAKE = $(MAKE) --no-print-directory REVISION=1.4 BUILD=$(COMPACT_BUILD) DESIGN=$(COMPACT_SOURCES)/design.json THREADS=$(THREADS)
# Release 1.5 is revision 1.5, revision 1.1's RTL with a clock gate in front of every SRAM clock pin,
# laid out afresh on the compact floorplan, in a build of its own
LOW_POWER_REVISION := build/low_power/revision
LOW_POWER_SOURCES := build/low_power/src
LOW_POWER_BUILD := build/low_power/flow
LOW_POWER_MAKE = $(MAKE) --no-print-directory REVISION=1.5 BUILD=$(LOW_POWER_BUILD) DESIGN=$(LOW_POWER_SOURCES)/design.json THREADS=$(THREADS)
# Release 2.0 is revision 2.0, revision 1.5 with eight tap pages in 128-word tap SRAMs, laid out
# afresh on the compact floorplan with the tap SRAM column re-placed, in a build of its own
EIGHT_PAGES_REVISION := build/eight_pages/revision
EIGHT_PAGES_SOURCES := build/eight_pages/src
EIGHT_PAGES_BUILD := build/eight_pages/flow
EIGHT_PAGES_MAKE = $(MAKE) --no-print-directory REVISION=2.0 BUILD=$(EIGHT_PAGES_BUILD) DESIGN=$(EIGHT_PAGES_SOURCES)/design.json THREADS=$(THREADS)
FLOW_SETTINGS :=
FUNC_SDC := constraints/func.sdc
SYNTH_VT := RVT LVT
LAYOUT_VT :=
CLOCK_PERIOD_NS := 0.889
ifeq ($(REVISION),1.1)
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
SCAN_CHAIN_REPORT = $(REPORTS)/scan_chains_eco.rpt
HANDOFF_FIGURES := doc/handoff_figures_1.1.rst
TB_DIR := $(ECO_SOURCES)/tb
else ifeq ($(REVISION),1.2)
SIGNOFF_CONFIG := signoff/$(TOP)_1g25.toml
SCAN_CHAIN_REPORT = $(REPORTS)/scan_chains_clone.rpt
HANDOFF_FIGURES := doc/handoff_figures_1.2.rst
TB_DIR := $(ECO_SOURCES)/tb
START_BUILD := $(BUILD)
FLOW_SETTINGS := flow/settings_1g25.tcl
FUNC_SDC := constraints/func_1g25.sdc
SYNTH_VT := RVT LVT SLVT
LAYOUT_VT :=
CLOCK_PERIOD_NS := 0.800
else ifeq ($(REVISION),1.3)
SIGNOFF_CONFIG := signoff/$(TOP)_supply.toml
START_BUILD := $(ECO_BUILD)
FLOORPLAN_BUILD := build/flow
SYNTH_NETLIST := $(START_BUILD)/synth/$(TOP).v
SCAN_CHAIN_REPORT = $(START_BUILD)/reports/scan_chains_eco.rpt
HANDOFF_FIGURES := doc/handoff_figures_1.3.rst
TB_DIR := $(ECO_SOURCES)/tb
else ifeq ($(REVISION),1.3-1g25)
SIGNOFF_CONFIG := signoff/$(TOP)_1g25_supply.toml
START_BUILD := $(GRADE_BUILD)
SYNTH_NETLIST := $(START_BUILD)/synth/$(TOP).v
SCAN_CHAIN_REPORT = $(START_BUILD)/reports/scan_chains_clone.rpt
HANDOFF_FIGURES := doc/handoff_figures_1.3_1g25.rst
TB_DIR := $(ECO_SOURCES)/tb
FLOW_SETTINGS := flow/settings_1g25.tcl
FUNC_SDC := constraints/func_1g25.sdc
SYNTH_VT := RVT LVT SLVT
CLOCK_PERIOD_NS := 0.800
else ifeq ($(REVISION),1.4)
SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
SCAN_CHAIN_REPORT = $(REPORTS)/scan_chains_clone.rpt
HANDOFF_FIGURES := doc/handoff_figures_1.4.rst
TB_DIR := $(ECO_SOURCES)/tb
START_BUILD := $(BUILD)
FLOW_SETTINGS := flow/settings_compact.tcl
POWER_SOURCES := signoff/$(TOP)_compact.power.toml
# The floorplan and utilization targets of the compact plan (specification, Compact floorplan)
FLOORPLAN_TARGETS := --utilization 0.65 --pin-reference build/flow/floorplan.def
UTILIZATION_TARGETS := --starting 65 --final-ceiling 75
# Register copies that equivalence_final folds in a job of their own
LATER_COPIES := twiddle_[iq]
else ifeq ($(REVISION),1.5)
SIGNOFF_CONFIG := signoff/$(TOP)_low_power.toml
SCAN_CHAIN_REPORT = $(REPORTS)/scan_chains_clone.rpt
HANDOFF_FIGURES := doc/handoff_figures_1.5.rst
TB_DIR := $(LOW_POWER_REVISION)/tb
START_BUILD := $(BUILD)
FLOW_SETTINGS := flow/settings_compact.tcl flow/settings_low_power.tcl
# The outline, pins, grid and feed points of release 1.4
POWER_SOURCES := signoff/$(TOP)_compact.power.toml
FLOORPLAN_TARGETS := --utilization 0.65 --pin-reference build/flow/floorplan.def
UTILIZATION_TARGETS := --starting 65 --final-ceiling 75
LATER_COPIES := twiddle_[iq]
else ifeq ($(REVISION),2.0)
SIGNOFF_CONFIG := signoff/$(TOP)_eight_pages.toml
SCAN_CHAIN_REPORT = $(REPORTS)/scan_chains_clone.rpt
HANDOFF_FIGURES := doc/handoff_figures_2.0.rst
TB_DIR := $(EIGHT_PAGES_REVISION)/tb
START_BUILD := $(BUILD)
FLOW_SETTINGS := flow/settings_compact.tcl flow/settings_low_power.tcl flow/settings_eight_pages.tcl
TAP_RAM = fakeregfile_128x64
# The outline, pins, grid and feed points of release 1.4. The taller tap SRAMs add 140.5 um2, 0.88% of
# the core, to the 65.03% of the compact plan (specification, Eight-page revision).
POWER_SOURCES := signoff/$(TOP)_compact.power.toml
FLOORPLAN_TARGETS := --utilization 0.65 --starting-utilization 0.659 --pin-reference build/flow/floorplan.def
UTILIZATION_TARGETS := --starting 65.9 --final-ceiling 75
LATER_COPIES := twiddle_[iq]
else
SIGNOFF_CONFIG := signoff/$(TOP).toml
SCAN_CHAIN_REPORT = $(REPORTS)/scan_chains_clone.rpt
HANDOFF_FIGURES := doc/handoff_figures.rst
TB_DIR := tb
endif
# Floorplan and placement that the final layout is checked against
FLOORPLAN_BUILD ?= $(START_BUILD)
SIGNOFF_DIR = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

all: handoff eco_handoff grade_handoff supply_handoff grade_supply_handoff compact_handoff low_power_handoff eight_pages_handoff

# Content stamps: a stamp's date moves only when its file's content does, so a stage is redone
# when what it reads has changed and not when a file was merely touched or rebuilt alike. Each make
# writes its own temporary file, since CI runs two makes on the same build side by side.
$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
stamps = $(patsubst %,$(HASH)/%.sha256,$(1))

$(HASH)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP) $(THREADS) $(FLOW_HOME)$(if $(FLOW_SETTINGS), $(SYNTH_VT))" > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

CONSTRAINTS := $(FUNC_SDC) constraints/common.sdc
LAYOUT_COMMON := flow/settings.tcl $(FLOW_SETTINGS) flow/setup.tcl $(CONSTRAINTS) $(HASH)/settings.sha256
export FLOW_SETTINGS
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_VT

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
EARLY_STAGE ?= place
early: $(BUILD)/$(EARLY_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(EARLY_STAGE).def

# Floorplan and scan targets on the placed design
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACRO_MASTERS),$(LEF_DIR)/$(macro).lef)
check_floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
		--settings flow/settings.tcl $(FLOW_SETTINGS) --instances $(BUILD)/instances.tcl --lef $(FLOORPLAN_LEFS) $(FLOORPLAN_TARGETS) \
		| tee $(REPORTS)/check_floorplan.rpt; exit $${PIPESTATUS[0]}

# The same targets with the scan chains of the finished layout, where cloned registers have joined them
check_floorplan_final: $(BUILD)/finish.odb
	@mkdir -p $(REPORTS)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_BUILD)/floorplan.def --placed $(FLOORPLAN_BUILD)/place.def \
		--final $(BUILD)/finish.def --settings flow/settings.tcl $(FLOW_SETTINGS) --instances $(BUILD)/instances.tcl --lef $(FLOORPLAN_LEFS) \
		$(FLOORPLAN_TARGETS) \
		| tee $(REPORTS)/check_floorplan_final.rpt; exit $${PIPESTATUS[0]}

# The project's checks must each fail on a known bad input
check_tests: $(LOW_POWER_REVISION)/design.json
	@mkdir -p $(REPORTS)
	@python3 scripts/check_floorplan.py --floorplan tests/cases/check_floorplan_bad.def \
		--placed tests/cases/check_floorplan_bad.def --settings tests/cases/check_floorplan_bad_settings.tcl \
		--instances tests/cases/check_floorplan_bad_instances.tcl --lef $(FLOORPLAN_LEFS) \
		--pin-reference tests/cases/check_floorplan_pin_reference.def > $(REPORTS)/check_floorplan_bad.rpt; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(REPORTS)/check_floorplan_bad.rpt; echo "floorplan check did not fail on a bad input"; exit 1; fi; \
	for item in die_aspect utilization_setting delay_ram_orientation delay_ram_east_edge tap_ram_orientation \
		macro_halos pin_sides west_pins_clear_of_tap_rams scan_flops scan_chains routing_layer_settings no_shapes_above_m7 \
		pin_order; do \
		grep -q "^FAIL  $$item:" $(REPORTS)/check_floorplan_bad.rpt || { echo "floorplan check missed $$item"; exit 1; }; done
	@python3 scripts/check_floorplan.py --floorplan tests/cases/check_floorplan_bad.def \
		--placed tests/cases/check_floorplan_bad.def --final tests/cases/check_floorplan_bad.def \
		--settings tests/cases/check_floorplan_bad_settings.tcl --instances tests/cases/check_floorplan_bad_instances.tcl \
		--lef $(FLOORPLAN_LEFS) > $(REPORTS)/check_floorplan_final_bad.rpt; \
	grep -q "^FAIL  scan_chains_final:" $(REPORTS)/check_floorplan_final_bad.rpt || { echo "floorplan check missed scan_chains_final"; exit 1; }
	@echo "floorplan check fails on the bad input as it should"
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad.v > $(REPORTS)/vt_share_bad.rpt 2>&1; then \
		echo "SLVT share check did not fail on a bad input"; exit 1; fi
	@grep -q "over 35%" $(REPORTS)/vt_share_bad.rpt && echo "SLVT share check fails on the bad input as it should"
	@python3 scripts/check_utilization.py --floorplan tests/cases/check_utilization_bad.def \
		--final tests/cases/check_utilization_bad.def --lef $(FLOORPLAN_LEFS) > $(REPORTS)/check_utilization_bad.rpt; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(REPORTS)/check_utilization_bad.rpt; echo "utilization check did not fail on a bad input"; exit 1; fi; \
	for item in die_aspect_floorplan die_aspect_final starting_utilization final_utilization; do \
		grep -q "^FAIL  $$item:" $(REPORTS)/check_utilization_bad.rpt || { echo "utilization check missed $$item"; exit 1; }; done
	@echo "utilization check fails on the bad input as it should"
	@CLOCK_TREE_DEF=tests/cases/check_clock_tree_bad.def CLOCK_TREE_SPEF=tests/cases/check_clock_tree_bad.spef \
		CLOCK_TREE_SDC=tests/cases/check_clock_tree_bad.sdc openroad -no_init -no_splash -threads 1 -exit \
		scripts/check_clock_tree.tcl > $(REPORTS)/check_clock_tree_bad.rpt 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $(REPORTS)/check_clock_tree_bad.rpt; echo "clock tree check did not fail on a bad input"; exit 1; fi; \
	for item in registers_clocked_slow registers_clocked_fast register_spread_clk_slow register_spread_clk_fast; do \
		grep -q "^FAIL  $$item:" $(REPORTS)/check_clock_tree_bad.rpt || { echo "clock tree check missed $$item"; exit 1; }; done
	@echo "clock tree check fails on the bad input as it should"
	@python3 scripts/check_fanout.py --netlist tests/cases/gate_netlist_bad.v --lef $(FLOORPLAN_LEFS) \
		> $(REPORTS)/check_fanout_bad.rpt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  flop_fanout: worst 34 loads (wide)" $(REPORTS)/check_fanout_bad.rpt; then \
		cat $(REPORTS)/check_fanout_bad.rpt; echo "fanout check did not fail on a bad input"; exit 1; fi
	@echo "fanout check fails on the bad input as it should"
	@mkdir -p $(BUILD)/fold_copies
	@python3 scripts/remove_ports.py --fold-copies tests/cases/fold_copies/chain.v scan_out $(BUILD)/fold_copies/chain.v \
		> $(REPORTS)/fold_copies.rpt 2>&1 || { cat $(REPORTS)/fold_copies.rpt; echo "folding failed on a copy of a copy"; exit 1; }
	@grep -q "3 copies of 2 registers folded" $(REPORTS)/fold_copies.rpt && ! grep -v "^//" $(BUILD)/fold_copies/chain.v | grep -q "_clone" && \
		[ $$(grep -c -F '(\u_reg[0]$$_DFF_P__q ' $(BUILD)/fold_copies/chain.v) -eq 4 ] && \
		grep -q "\.B(plain_q)" $(BUILD)/fold_copies/chain.v || \
		{ cat $(REPORTS)/fold_copies.rpt $(BUILD)/fold_copies/chain.v; echo "folding left a load on a copy"; exit 1; }
	@echo "folding hands the loads of a copy of a copy to the register"
	@if python3 scripts/remove_ports.py tests/cases/fold_copies/undeclared.v scan_out $(BUILD)/fold_copies/undeclared.v \
		> $(REPORTS)/fold_copies_bad.rpt 2>&1 || [ -e $(BUILD)/fold_copies/undeclared.v ]; then \
		echo "netlist copy did not fail on an undeclared net"; exit 1; fi; \
	grep -q "1 connections name an undeclared net" $(REPORTS)/fold_copies_bad.rpt || \
		{ cat $(REPORTS)/fold_copies_bad.rpt; echo "netlist copy missed the undeclared net"; exit 1; }
	@echo "netlist copy fails on an undeclared net as it should"
	@mkdir -p $(GATE_SIM)/bad
	@python3 scripts/cell_models.py --netlist tests/cases/gate_netlist_bad.v --models $(NETLIST_CELL_MODELS) $(SIM_MODELS) \
		--output $(GATE_SIM)/bad/lvt_cells.v > /dev/null
	@python3 scripts/scan_shift.py --netlist tests/cases/gate_netlist_bad.v --lef $(FLOORPLAN_LEFS) \
		--report tests/cases/scan_shift_bad.rpt --output $(GATE_SIM)/bad/scan_shift_tb.sv > $(REPORTS)/scan_shift_bad.rpt
	@if $(call simulate_netlist,scan_shift_tb,$(GATE_SIM)/bad/scan_shift_tb.sv tests/cases/gate_netlist_bad.v,\
		$(NETLIST_CELL_MODELS) $(GATE_SIM)/bad/lvt_cells.v,,$(GATE_SIM)/bad/scan_shift.log) > /dev/null; then \
		echo "scan shift simulation did not fail on a bad input"; exit 1; fi; \
	grep -q "^ERROR chain 3," $(GATE_SIM)/bad/scan_shift.log || { echo "scan shift simulation missed chain 3"; exit 1; }
	@echo "scan shift simulation fails on the bad input as it should"
	@sed 's/^endmodule/ SDFHx1_ASAP7_75t_R chain5_copy (.CLK(clk), .D(in_valid), .SE(scan_en), .SI(scan_in[5]), .QN());\n&/' \
		tests/cases/gate_netlist_bad.v > $(GATE_SIM)/bad/scan_fork.v
	@if python3 scripts/scan_shift.py --netlist $(GATE_SIM)/bad/scan_fork.v --lef $(FLOORPLAN_LEFS) \
		--report tests/cases/scan_shift_bad.rpt --output $(GATE_SIM)/bad/scan_fork_tb.sv > $(REPORTS)/scan_fork_bad.rpt 2>&1; then \
		echo "scan chain trace did not fail on a register shifting beside its original"; exit 1; fi; \
	grep -q "chain 5 forks at stage 1 into 2 flops" $(REPORTS)/scan_fork_bad.rpt || { cat $(REPORTS)/scan_fork_bad.rpt; echo "scan chain trace missed the fork"; exit 1; }
	@echo "scan chain trace fails on a register shifting beside its original as it should"
	@if $(call simulate_netlist,reset_x_tb,tb/reset_x_tb.sv tests/cases/gate_netlist_bad.v,\
		$(NETLIST_CELL_MODELS) $(GATE_SIM)/bad/lvt_cells.v,,$(GATE_SIM)/bad/reset_x.log) > /dev/null; then \
		echo "reset check did not fail on a bad input"; exit 1; fi; \
	grep -q "out_valid is unknown" $(GATE_SIM)/bad/reset_x.log || { echo "reset check missed out_valid"; exit 1; }
	@echo "reset check fails on the bad input as it should"
	@if $(call simulate_netlist,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
		$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) tests/cases/gate_netlist_bad.v,\
		$(NETLIST_CELL_MODELS) $(GATE_SIM)/bad/lvt_cells.v,+test=latency +period_ns=$(CLOCK_PERIOD_NS),\
		$(GATE_SIM)/bad/latency.log) > /dev/null; then echo "netlist latency run did not fail on a bad input"; exit 1; fi
	@echo "netlist latency run fails on the bad input as it should"
	@rm -rf $(SIM)/shadow_bad && mkdir -p $(SIM)/shadow_bad && cp -r rtl $(SIM)/shadow_bad/
	@sed -i "s/fir_shadow_write <= swap_active.*;/fir_shadow_write <= 1'b1;/" $(SIM)/shadow_bad/rtl/sequencer.sv
	@if cmp -s rtl/sequencer.sv $(SIM)/shadow_bad/rtl/sequencer.sv; then \
		echo "the shadow write in the sequencer's copy was not changed"; exit 1; fi
	@if $(call simulate,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
		$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) $(SHADOW_CHECK)\
		$(patsubst rtl/%,$(SIM)/shadow_bad/rtl/%,$(shell python3 scripts/design_sources.py $(DESIGN) files)) $(SIM_MODELS),\
		$(CELL_MODELS),+test=swap +seed=2 +period_ns=$(CLOCK_PERIOD_NS),$(SIM)/shadow_bad/swap.log) > /dev/null; then \
		echo "shadow hold check did not fail on a bad input"; exit 1; fi; \
	grep -m 1 "outside a fill" $(SIM)/shadow_bad/swap.log || { echo "shadow hold check missed the shadow write"; exit 1; }
	@echo "shadow hold check fails on the bad input as it should"
	@python3 scripts/hold_compare.py --before tests/cases/hold_compare_bad/before --after tests/cases/hold_compare_bad/after \
		--changes tests/cases/hold_compare_bad/changes.rpt > $(REPORTS)/hold_compare_bad.rpt; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(REPORTS)/hold_compare_bad.rpt; echo "hold comparison did not fail on a bad input"; exit 1; fi; \
	for item in scan_input_hold unchanged_endpoints rewired_endpoints; do \
		grep -q "^FAIL  $$item:" $(REPORTS)/hold_compare_bad.rpt || { echo "hold comparison missed $$item"; exit 1; }; done
	@echo "hold comparison fails on the bad input as it should"
	@if python3 scripts/hold_compare.py --after tests/cases/hold_compare_bad/after --scan-only \
		> $(REPORTS)/scan_input_hold_bad.rpt; then cat $(REPORTS)/scan_input_hold_bad.rpt; \
		echo "scan input hold check did not fail on a bad input"; exit 1; fi
	@grep -q "^FAIL  scan_input_hold:" $(REPORTS)/scan_input_hold_bad.rpt && echo "scan input hold check fails on the bad input as it should"
	@if python3 scripts/release_figures.py --output $(REPORTS)/release_figures_bad.rst "bad=tests/cases/release_figures_bad" \
		2> $(REPORTS)/release_figures_bad.log; then echo "release figures did not fail on a bad input"; exit 1; fi
	@grep -q "cannot read the drop in 'Percentage drop" $(REPORTS)/release_figures_bad.log && [ ! -e $(REPORTS)/release_figures_bad.rst ] \
		&& echo "release figures fail on the bad input as they should"
	@python3 scripts/compare_abstracts.py --reference tests/cases/abstract_reference.lef --candidate tests/cases/abstract_bad.lef \
		> $(REPORTS)/pins_match_bad.rpt; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(REPORTS)/pins_match_bad.rpt; echo "abstract comparison did not fail on a bad input"; exit 1; fi; \
	for item in outline pin_order pin_shapes VDD_straps VSS_straps; do \
		grep -q "^FAIL  $$item:" $(REPORTS)/pins_match_bad.rpt || { echo "abstract comparison missed $$item"; exit 1; }; done
	@echo "abstract comparison fails on the bad input as it should"
	@if python3 scripts/check_setup_margin.py --run tests/cases/setup_margin_bad --margin-ps 10 \
		> $(REPORTS)/setup_margin_bad.rpt 2>&1; then cat $(REPORTS)/setup_margin_bad.rpt; \
		echo "setup margin check did not fail on a bad input"; exit 1; fi
	@grep -q "^FAIL  setup_margin: worst setup slack at SS 6.2 ps" $(REPORTS)/setup_margin_bad.rpt \
		&& echo "setup margin check fails on the bad input as it should"
	@for case in cut_line wrong_total; do \
		if python3 scripts/power_breakdown.py --instances tests/cases/power_breakdown_bad/$${case}_instances.tsv \
			--report tests/cases/power_breakdown_bad/report.json > $(REPORTS)/power_breakdown_$${case}.rpt 2>&1; then \
			echo "power breakdown did not fail on the bad input $$case"; exit 1; fi; done
	@grep -q "3 fields instead of 6" $(REPORTS)/power_breakdown_cut_line.rpt \
		&& grep -q "the kinds add up to 4.1693 mW" $(REPORTS)/power_breakdown_wrong_total.rpt \
		&& echo "power breakdown fails on the bad inputs as it should"
	@if python3 scripts/compatibility_report.py --design tests/cases/compatibility_bad/design.json \
		--logs tests/cases/compatibility_bad --expected tests/eight_pages/compatibility.txt > $(REPORTS)/compatibility_bad.rpt 2>&1; then \
		cat $(REPORTS)/compatibility_bad.rpt; echo "compatibility report did not fail on a bad input"; exit 1; fi
	@grep -q "UNEXPLAINED at 900.000 ns: DELAY 0 after the ring reset" $(REPORTS)/compatibility_bad.rpt \
		&& echo "compatibility report fails on an error that no listed reason explains, as it should"
	@rm -rf $(SIM)/gate_open_bad && mkdir -p $(SIM)/gate_open_bad && cp -r $(LOW_POWER_REVISION)/rtl $(SIM)/gate_open_bad/
	@sed -i "s/\.enable(enable),/.enable(1'b1),/" $(SIM)/gate_open_bad/rtl/delay_ram.sv
	@if cmp -s $(LOW_POWER_REVISION)/rtl/delay_ram.sv $(SIM)/gate_open_bad/rtl/delay_ram.sv; then \
		echo "the delay SRAM gate's enable in the copy was not changed"; exit 1; fi
	@if $(call simulate,$(shell python3 scripts/design_sources.py $(LOW_POWER_REVISION)/design.json bench_top),\
		$(shell python3 scripts/design_sources.py $(LOW_POWER_REVISION)/design.json bench_files) tests/sram_gate_check.sv\
		$(patsubst $(LOW_POWER_REVISION)/rtl/%,$(SIM)/gate_open_bad/rtl/%,$(shell python3 scripts/design_sources.py $(LOW_POWER_REVISION)/design.json files)) $(SIM_MODELS),\
		$(CELL_MODELS),+test=workload +period_ns=$(CLOCK_PERIOD_NS),$(SIM)/gate_open_bad/workload.log) > /dev/null; then \
		echo "SRAM gate check did not fail on a gate held open"; exit 1; fi; \
	grep -q "u_bank0.u_gate_check passed an edge with the enable at 0" $(SIM)/gate_open_bad/workload.log \
		|| { echo "SRAM gate check missed the open gate"; exit 1; }
	@echo "SRAM gate check fails on a gate held open as it should"
	@$(MAKE) --no-print-directory reset_sweep_1_0 > $(REPORTS)/reset_sweep_1_0.log 2>&1 \
		|| { tail -20 $(REPORTS)/reset_sweep_1_0.log; echo "reset sweep did not fail on revision 1.0 as it should"; exit 1; }
	@tail -1 $(REPORTS)/reset_sweep_1_0.log

vt_share: $(SYNTH_NETLIST) $(BUILD)/place.odb
	python3 scripts/vt_share.py $(SYNTH_NETLIST)
	python3 scripts/vt_share.py $(BUILD)/place.v

# The testbench and the ring chain test in the four-state simulator. The SRAM models are the
# project's: the kit's delay SRAM model ORs a write into the old word.
SIM := $(BUILD)/sim
SIM_MODELS := macros/$(TAP_RAM).v macros/fakeram_256x64.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_plusargs = $(shell python3 scripts/design_sources.py $(DESIGN) plusargs $(1))

bench_sim:
	@mkdir -p $(SIM)
	@$(foreach run,$(shell python3 scripts/design_sources.py $(DESIGN) runs), \
		$(call simulate,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
		$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) $(RTL_FILES) $(SIM_MODELS),\
		$(CELL_MODELS),$(call bench_plusargs,$(run)) +period_ns=$(CLOCK_PERIOD_NS),$(SIM)/run$(run).log) \
		&& echo "bench run $(run) ($(call bench_plusargs,$(run))) passed" &&) true

# The same runs with the shadow history check bound into the testbench. It looks inside the
# design, so it stays out of design.json and out of sign-off's runs on the netlist.
SHADOW_CHECK := $(TB_DIR)/shadow_hold_check.sv
shadow_hold:
	@mkdir -p $(SIM)/shadow_hold
	@$(foreach run,$(shell python3 scripts/design_sources.py $(DESIGN) runs), \
		$(call simulate,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
		$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) $(SHADOW_CHECK) $(RTL_FILES) $(SIM_MODELS),\
		$(CELL_MODELS),$(call bench_plusargs,$(run)) +period_ns=$(CLOCK_PERIOD_NS),$(SIM)/shadow_hold/run$(run).log) \
		&& { summary=$$(grep "^shadow history held in" $(SIM)/shadow_hold/run$(run).log) \
		|| { echo "shadow hold run $(run) gave no summary"; false; }; } \
		&& echo "shadow hold run $(run) ($(call bench_plusargs,$(run))): $$summary" &&) true

ring_chain:
	@mkdir -p $(SIM)
	@$(call simulate,ring_chain_tb,$(TB_DIR)/convolver_tb_pkg.sv $(RTL_FILES) $(SIM_MODELS) $(TB_DIR)/ring_chain_tb.sv,\
		$(CELL_MODELS),,$(SIM)/ring_chain.log) && echo "ring chain test passed"

# The project's own checks of the finished layout, beside the sign-off command's
ROUTED_NETLIST = $(BUILD)/views/$(TOP).v
GATE_SIM := $(BUILD)/gate_sim
NETLIST_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
PROJECT_CHECKS := check_utilization check_floorplan_final check_clock_tree check_fanout scan_shift reset_x_check latency_netlist handoff_figures equivalence_final

check_utilization: $(BUILD)/finish.odb
	@mkdir -p $(REPORTS)
	python3 scripts/check_utilization.py --floorplan $(FLOORPLAN_BUILD)/floorplan.def --final $(BUILD)/finish.def \
		--lef $(FLOORPLAN_LEFS) $(UTILIZATION_TARGETS) | tee $(REPORTS)/check_utilization.rpt; exit $${PIPESTATUS[0]}

check_clock_tree: $(BUILD)/finish.odb $(BUILD)/views/$(TOP).spef
	@mkdir -p $(REPORTS)
	@CLOCK_TREE_DEF=$(BUILD)/finish.def CLOCK_TREE_SPEF=$(BUILD)/views/$(TOP).spef CLOCK_TREE_SDC=$(FUNC_SDC) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_clock_tree.tcl > $(BUILD)/check_clock_tree.log 2>&1; \
	status=$$?; sed -n '/^clock tree of /,$$p' $(BUILD)/check_clock_tree.log > $(REPORTS)/check_clock_tree.rpt; \
	if [ -s $(REPORTS)/check_clock_tree.rpt ]; then cat $(REPORTS)/check_clock_tree.rpt; else tail -20 $(BUILD)/check_clock_tree.log; fi; \
	exit $$status

# SRAM read paths at SS and SRAM inputs and clock gates at FF, for the run records, each corner in a
# session of its own
.PHONY: sram_paths
sram_paths: $(BUILD)/finish.odb $(BUILD)/views/$(TOP).spef
	@mkdir -p $(REPORTS)
	@for corner in SS FF; do \
		CORNER=$$corner DEF=$(BUILD)/finish.def SPEF=$(BUILD)/views/$(TOP).spef SDC=$(FUNC_SDC) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/sram_paths.tcl > $(BUILD)/sram_paths_$$corner.log 2>&1 \
		|| { tail -5 $(BUILD)/sram_paths_$$corner.log; exit 1; }; \
		grep -E "^(tap|delay) SRAM" $(BUILD)/sram_paths_$$corner.log | sed "s/^/$$corner  /"; done > $(REPORTS)/sram_paths.rpt
	@cat $(REPORTS)/sram_paths.rpt; [ $$(grep -c " ps at " $(REPORTS)/sram_paths.rpt) -eq 23 ] \
		|| { echo "sram_paths: expected 23 paths"; exit 1; }

check_fanout: $(BUILD)/views/$(TOP).v
	@mkdir -p $(REPORTS)
	python3 scripts/check_fanout.py --netlist $(ROUTED_NETLIST) --lef $(FLOORPLAN_LEFS) \
		| tee $(REPORTS)/check_fanout.rpt; exit $${PIPESTATUS[0]}

# Gate-level runs of the routed netlist in the four-state simulator, with the kit's cell models
$(GATE_SIM)/lvt_cells.v: $(BUILD)/views/$(TOP).v scripts/cell_models.py scripts/gate_netlist.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --netlist $(ROUTED_NETLIST) --models $(NETLIST_CELL_MODELS) $(SIM_MODELS) --output $@
GATE_MODELS = $(NETLIST_CELL_MODELS) $(GATE_SIM)/lvt_cells.v

scan_shift: $(BUILD)/views/$(TOP).v $(GATE_SIM)/lvt_cells.v
	@mkdir -p $(REPORTS)
	@python3 scripts/scan_shift.py --netlist $(ROUTED_NETLIST) --lef $(FLOORPLAN_LEFS) --report $(SCAN_CHAIN_REPORT) \
		--output $(GATE_SIM)/scan_shift_tb.sv | tee $(REPORTS)/scan_shift.rpt; exit $${PIPESTATUS[0]}
	@$(call simulate_netlist,scan_shift_tb,$(GATE_SIM)/scan_shift_tb.sv $(ROUTED_NETLIST) $(SIM_MODELS),$(GATE_MODELS),,$(GATE_SIM)/scan_shift.log); \
	status=$$?; grep "^chain\|^ERROR" $(GATE_SIM)/scan_shift.log | sed 's/^/      /' | tee -a $(REPORTS)/scan_shift.rpt; \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result  shift_simulation: scan_en high, both clocks at 100 MHz, $$(tail -1 $(GATE_SIM)/scan_shift.log)" | tee -a $(REPORTS)/scan_shift.rpt; \
	exit $$status

reset_x_check: $(BUILD)/views/$(TOP).v $(GATE_SIM)/lvt_cells.v
	@mkdir -p $(REPORTS)
	@$(call simulate_netlist,reset_x_tb,$(TB_DIR)/reset_x_tb.sv $(ROUTED_NETLIST) $(SIM_MODELS),$(GATE_MODELS),,$(GATE_SIM)/reset_x.log); \
	status=$$?; if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result  reset_x: $$(grep "cycles checked" $(GATE_SIM)/reset_x.log), $$(tail -1 $(GATE_SIM)/reset_x.log)" \
		| tee $(REPORTS)/reset_x_check.rpt; exit $$status

latency_netlist: $(BUILD)/views/$(TOP).v $(GATE_SIM)/lvt_cells.v
	@mkdir -p $(REPORTS)
	@$(call simulate_netlist,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
		$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) $(ROUTED_NETLIST) $(SIM_MODELS),$(GATE_MODELS),\
		+test=latency +period_ns=$(CLOCK_PERIOD_NS),$(GATE_SIM)/latency.log); \
	status=$$?; grep "pin to pin" $(GATE_SIM)/latency.log | sed 's/^/      /' | tee $(REPORTS)/latency_netlist.rpt; \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result  latency_netlist: +test=latency on the routed netlist, $$(tail -1 $(GATE_SIM)/latency.log)" \
		| tee -a $(REPORTS)/latency_netlist.rpt; exit $$status

# Equivalence of the routed netlist with the RTL, in two jobs. The checker pairs registers one to one,
# so the register copies of clone.tcl are folded onto their sources for the job against the RTL, a copy
# of a copy onto the register that was copied first, and every net that the folded netlist connects
# must be declared. The second job proves the folded netlist equal to the routed one, with each copy
# powering up like its source.
# Where LATER_COPIES names registers, their copies are folded in a third job of their own, after the
# second one has folded all others: with all folded at once, the checker could not relate the registers
# of the compact layout and gave no answer (run record Compact layout, release 1.4).
EQUIVALENCE_FINAL_DIR = $(realpath $(BUILD))/equivalence_final
EQUIVALENCE_FINAL_JOBS := rtl copies $(if $(LATER_COPIES),later_copies)
.PHONY: equivalence_final
equivalence_final: $(BUILD)/views/$(TOP).v
	@rm -rf $(EQUIVALENCE_FINAL_DIR) && mkdir -p $(EQUIVALENCE_FINAL_DIR)/rtl/inputs $(EQUIVALENCE_FINAL_DIR)/copies/inputs $(REPORTS)
	@$(call equivalence_reference,$(TOP),$(EQUIVALENCE_FINAL_DIR)/rtl/inputs/reference.v,$(RTL_FILES),$(EQUIVALENCE_FINAL_DIR)/reference.log)
	@python3 scripts/remove_ports.py --fold-copies $(ROUTED_NETLIST) scan_out $(EQUIVALENCE_FINAL_DIR)/rtl/inputs/folded.v
	@python3 scripts/remove_ports.py $(ROUTED_NETLIST) scan_out $(EQUIVALENCE_FINAL_DIR)/copies/inputs/routed.v
	@cp -r $(dir $(SYNTH_NETLIST))stages $(EQUIVALENCE_FINAL_DIR)/rtl/inputs/stages
	@python3 tools/equivalence_job.py --netlist folded.v --threads $(THREADS) $(TOP) $(EQUIVALENCE_LIBS) \
		> $(EQUIVALENCE_FINAL_DIR)/rtl/job.yaml
	@python3 tools/equivalence_job.py --golden routed.v --netlist folded.v --threads $(THREADS) $(TOP) $(EQUIVALENCE_LIBS) \
		> $(EQUIVALENCE_FINAL_DIR)/copies/job.yaml
ifeq ($(LATER_COPIES),)
	@cp $(EQUIVALENCE_FINAL_DIR)/rtl/inputs/folded.v $(EQUIVALENCE_FINAL_DIR)/copies/inputs/folded.v
else
	@mkdir -p $(EQUIVALENCE_FINAL_DIR)/later_copies/inputs
	@python3 scripts/remove_ports.py --fold-copies --keep-copies '$(LATER_COPIES)' $(ROUTED_NETLIST) scan_out \
		$(EQUIVALENCE_FINAL_DIR)/copies/inputs/folded.v
	@cp $(EQUIVALENCE_FINAL_DIR)/copies/inputs/folded.v $(EQUIVALENCE_FINAL_DIR)/later_copies/inputs/routed.v
	@cp $(EQUIVALENCE_FINAL_DIR)/rtl/inputs/folded.v $(EQUIVALENCE_FINAL_DIR)/later_copies/inputs/folded.v
	@cp $(EQUIVALENCE_FINAL_DIR)/copies/job.yaml $(EQUIVALENCE_FINAL_DIR)/later_copies/job.yaml
endif
	@for job in $(EQUIVALENCE_FINAL_JOBS); do start=$$(date +%s); \
		( $(call equivalence,$(EQUIVALENCE_FINAL_DIR)/$$job,$(EQUIVALENCE_FINAL_DIR)/$$job/equivalence.log) ); \
		echo "$$job $$? $$(( $$(date +%s) - start ))" >> $(EQUIVALENCE_FINAL_DIR)/status.txt; done
	@python3 tools/equivalence_job.py summary equivalence_final $(EQUIVALENCE_FINAL_DIR) \
		| tee $(REPORTS)/equivalence_final.rpt; exit $${PIPESTATUS[0]}

# Every project check after the back end, each with its figures and run time, in one report
project_checks: backend
	@rm -f $(REPORTS)/project_checks.rpt; failed=0; \
	for check in $(PROJECT_CHECKS); do \
		rm -f $(REPORTS)/$$check.rpt; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check THREADS=$(THREADS) > $(BUILD)/$$check.make.log 2>&1; then result=PASS; \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result  $$check ($$(( $$(date +%s) - start )) s)" >> $(REPORTS)/project_checks.rpt; \
		if [ -s $(REPORTS)/$$check.rpt ]; then grep "^PASS\|^FAIL\|^ERROR\|^      [^ ]" $(REPORTS)/$$check.rpt | sed 's/^/    /'; \
		else tail -5 $(BUILD)/$$check.make.log | sed 's/^/    /'; fi >> $(REPORTS)/project_checks.rpt; \
	done; \
	echo "$$failed of $(words $(PROJECT_CHECKS)) project checks failed" >> $(REPORTS)/project_checks.rpt; \
	cat $(REPORTS)/project_checks.rpt; [ $$failed -eq 0 ]

ci: check_tests flow check_floorplan vt_share equivalence early

versions:
	@$(TOOL_VERSIONS)

clean_flow:
	rm -rf $(BUILD)

# Clock tree, routing, GDS and hand-off views, and the ECO of revision 1.1
include flow/backend.mk
include flow/eco.mk
include flow/grade.mk
include flow/supply.mk
include flow/compact.mk
include flow/low_power.mk
include flow/eight_pages.mk

# Feed points of the drop analysis, from the finished layout and the chip's M8 pitch (integration notes)
POWER_SOURCES ?= signoff/$(TOP).power.toml
power_sources: $(BUILD)/finish.odb
	python3 scripts/power_sources.py --def $(BUILD)/finish.def --pitch 21.6 --offset 10.8 \
		--output $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) || \
		{ echo "$(POWER_SOURCES) differs from the finished layout: copy $(BUILD)/power_sources.toml over it"; exit 1; }

# The whole sign-off of one revision's routed block, then the project's own checks; both run to the end
signoff_run: backend power_sources
	@signoff run $(SIGNOFF_CONFIG)

signoff_revision: backend power_sources
	@$(MAKE) --no-print-directory signoff_run; status=$$?; \
	$(MAKE) --no-print-directory project_checks; checks=$$?; \
	echo "revision $(REVISION): sign-off exit $$status, project checks exit $$checks"; [ $$status -eq 0 ] && [ $$checks -eq 0 ]

# Every release. 1.0 is built from the frozen RTL and scripts first. Then three chains are built side
# by side: the ECO of 1.1 on 1.0's database and the supply ECO on it, the speed grade from 1.1's RTL
# and the supply ECO on it, and the compact layout from 1.1's RTL followed by the low-power layout
# from 1.5's RTL and the eight-page layout from 2.0's RTL, whose pins are checked against the compact
# one's. The sign-offs run one at a time, and
# each revision's project checks run beside the next sign-off. Each step's output is in
# build/signoff_logs.
SIGNOFF_LOGS := build/signoff_logs
RELEASE_MAKES := "1.0|$(MAKE) --no-print-directory" "1.1|$(ECO_MAKE)" "1.2|$(GRADE_MAKE)" \
	"1.3|$(SUPPLY_MAKE)" "1.3-1g25|$(GRADE_SUPPLY_MAKE)" "1.4|$(COMPACT_MAKE)" "1.5|$(LOW_POWER_MAKE)" \
	"2.0|$(EIGHT_PAGES_MAKE)"
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	elapsed() { echo "$$(( ($$(date +%s) - start) / 60 )) min"; }; \
	$(MAKE) --no-print-directory eco_sources grade_sources compact_sources low_power_sources eight_pages_sources \
		> $(SIGNOFF_LOGS)/sources.log 2>&1 \
		|| { tail -20 $(SIGNOFF_LOGS)/sources.log; exit 1; }; \
	$(MAKE) --no-print-directory backend > $(SIGNOFF_LOGS)/build_1.0.log 2>&1; built_1_0=$$?; \
	( $(ECO_MAKE) backend > $(SIGNOFF_LOGS)/build_1.1.log 2>&1 && \
		$(SUPPLY_MAKE) backend > $(SIGNOFF_LOGS)/build_1.3.log 2>&1 ) & eco_chain=$$!; \
	( $(GRADE_MAKE) backend > $(SIGNOFF_LOGS)/build_1.2.log 2>&1 && \
		$(GRADE_SUPPLY_MAKE) backend > $(SIGNOFF_LOGS)/build_1.3-1g25.log 2>&1 ) & grade_chain=$$!; \
	( $(COMPACT_MAKE) backend > $(SIGNOFF_LOGS)/build_1.4.log 2>&1 && \
		$(LOW_POWER_MAKE) backend > $(SIGNOFF_LOGS)/build_1.5.log 2>&1 && \
		$(EIGHT_PAGES_MAKE) backend > $(SIGNOFF_LOGS)/build_2.0.log 2>&1 ) & compact_chain=$$!; \
	wait $$eco_chain; built_eco=$$?; wait $$grade_chain; built_grade=$$?; wait $$compact_chain; built_compact=$$?; \
	echo "builds: 1.0 exit $$built_1_0, 1.1 and 1.3 exit $$built_eco, 1.2 and 1.3-1g25 exit $$built_grade," \
		"1.4, 1.5 and 2.0 exit $$built_compact, $$(elapsed)"; \
	checks=""; \
	for entry in $(RELEASE_MAKES); do revision=$${entry%%|*}; command=$${entry#*|}; \
		$$command signoff_run > $(SIGNOFF_LOGS)/signoff_$$revision.log 2>&1; \
		echo $$? > $(SIGNOFF_LOGS)/signoff_$$revision.status; \
		grep "^figures:\|^SIGNOFF\|^FAIL\|^OPEN" $(SIGNOFF_LOGS)/signoff_$$revision.log | sed "s/^/$$revision: /"; \
		( $$command project_checks > $(SIGNOFF_LOGS)/checks_$$revision.log 2>&1; \
			echo $$? > $(SIGNOFF_LOGS)/checks_$$revision.status ) & checks="$$checks $$!"; \
	done; \
	for pid in $$checks; do wait $$pid; done; failed=0; \
	$(MAKE) --no-print-directory release_figures > $(SIGNOFF_LOGS)/release_figures.log 2>&1 \
		&& echo "release figures: doc/release_figures.rst equals the sign-off runs" \
		|| { tail -20 $(SIGNOFF_LOGS)/release_figures.log; failed=1; }; \
	for entry in $(RELEASE_MAKES); do revision=$${entry%%|*}; \
		tail -1 $(SIGNOFF_LOGS)/checks_$$revision.log | sed "s/^/$$revision: /"; \
		signoff_status=$$(cat $(SIGNOFF_LOGS)/signoff_$$revision.status); \
		checks_status=$$(cat $(SIGNOFF_LOGS)/checks_$$revision.status); \
		echo "revision $$revision: sign-off exit $$signoff_status, project checks exit $$checks_status"; \
		[ $$signoff_status -eq 0 ] && [ $$checks_status -eq 0 ] || failed=1; \
	done; \
	echo "make signoff: $$(elapsed), $$([ $$failed -eq 0 ] && echo 'every release signed off' || echo 'a release failed')"; \
	[ $$failed -eq 0 ]

# Drop of each rail and power split of the releases that a chip takes, from their sign-off runs, for
# the integration notes; the committed copy must match them
RELEASE_FIGURES := doc/release_figures.rst
.PHONY: release_figures
release_figures:
	@mkdir -p $(REPORTS)
	@python3 scripts/release_figures.py --output $(REPORTS)/release_figures.rst \
		"1.1, 1.125 GHz=build/signoff/$(TOP)_eco" "1.2, 1.25 GHz=build/signoff/$(TOP)_1g25" \
		"1.3, 1.125 GHz=build/signoff/$(TOP)_supply" "1.3, 1.25 GHz=build/signoff/$(TOP)_1g25_supply" \
		"1.4, compact=build/signoff/$(TOP)_compact" "1.5, low power=build/signoff/$(TOP)_low_power" \
		"2.0, eight pages=build/signoff/$(TOP)_eight_pages"
	@cmp -s $(REPORTS)/release_figures.rst $(RELEASE_FIGURES) || { diff -u $(RELEASE_FIGURES) $(REPORTS)/release_figures.rst | head -40; \
		echo "$(RELEASE_FIGURES) differs from the sign-off runs: copy $(REPORTS)/release_figures.rst over it"; exit 1; }
