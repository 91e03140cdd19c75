# Release 1.2: revision 1.1's RTL built afresh as the 1.25 GHz speed grade. Included by the
# Makefile, whose variables it uses.

.PHONY: grade_sources grade grade_handoff grade_flow grade_global_place grade_early grade_target

GRADE_PERIOD_NS := 0.800
GRADE_SETTINGS := flow/settings_1g25.tcl
GRADE_SDC := constraints/func_1g25.sdc

ifeq ($(REVISION),1.0)
grade_sources: eco_sources
	@python3 scripts/grade_design.py --design $(ECO_SOURCES)/design.json --period-ns $(GRADE_PERIOD_NS) \
		--settings $(GRADE_SETTINGS) --sdc $(GRADE_SDC) --output $(GRADE_SOURCES)/design.json

# The grade's pins come from the 1.125 GHz floorplan
grade grade_handoff grade_flow grade_global_place grade_early grade_target: grade_sources floorplan
grade: ; @$(GRADE_MAKE) backend
grade_handoff: ; @$(GRADE_MAKE) handoff
grade_flow: ; @$(GRADE_MAKE) flow
grade_global_place: ; @$(GRADE_MAKE) global_place
grade_early: ; @$(GRADE_MAKE) early EARLY_STAGE=global_place
# Any other target of the grade's build: make grade_target TARGET=name
grade_target: ; @$(GRADE_MAKE) $(TARGET)
endif

ifneq ($(filter 1.2 1.4 1.5 2.0,$(REVISION)),)
PIN_SOURCE := build/flow/floorplan.def
$(PIN_SOURCE):
	@$(MAKE) --no-print-directory REVISION=1.0 BUILD=build/flow DESIGN=design.json THREADS=$(THREADS) floorplan
$(BUILD)/floorplan.odb: $(call stamps,$(PIN_SOURCE))
endif

# Checks of the grade that the supply ECO's layouts and the compact layout share
ifneq ($(filter 1.2 1.3 1.3-1g25 1.4 1.5 2.0,$(REVISION)),)

# SLVT share of the routed netlist
.PHONY: vt_share_final pins_match
vt_share_final: $(VIEWS)/$(TOP).v
	@mkdir -p $(REPORTS)
	@python3 scripts/vt_share.py $(ROUTED_NETLIST) | tee $(REPORTS)/vt_share_final.rpt; exit $${PIPESTATUS[0]}

# Pins and M7 supply straps of the abstract against the 1.125 GHz block's, or for releases 1.5 and 2.0
# against the compact layout's
REFERENCE_ABSTRACT := $(if $(filter 1.5 2.0,$(REVISION)),build/compact/flow/views/$(TOP).lef,build/flow/views/$(TOP).lef)
pins_match: $(VIEWS)/$(TOP).lef $(if $(filter 1.5 2.0,$(REVISION)),$(REFERENCE_ABSTRACT))
	@mkdir -p $(REPORTS)
	@python3 scripts/compare_abstracts.py --reference $(REFERENCE_ABSTRACT) --candidate $(VIEWS)/$(TOP).lef \
		| tee $(REPORTS)/pins_match.rpt; exit $${PIPESTATUS[0]}

# Hold of the scan inputs at FF, from the layout's sign-off run
.PHONY: scan_input_hold
scan_input_hold:
	@mkdir -p $(REPORTS)
	@python3 scripts/hold_compare.py --after $(SIGNOFF_DIR) --scan-only | tee $(REPORTS)/scan_input_hold.rpt; \
	exit $${PIPESTATUS[0]}

# The compact layout has an outline of its own, so only its pin order is held to 1.0's (check_floorplan_final)
PROJECT_CHECKS += vt_share_final $(if $(filter 1.4,$(REVISION)),,pins_match) scan_input_hold reset_sweep
endif

# Worst setup path of each unit at a saved stage: make grade_target TARGET=unit_paths STAGE=place
ifneq ($(REVISION),1.1)
.PHONY: unit_paths
STAGE ?= place
unit_paths: $(BUILD)/$(STAGE).odb
	@UNIT_PATHS_STAGE=$(STAGE) $(call layout,flow/unit_paths.tcl,$(BUILD)/unit_paths_$(STAGE).log)
	@head -30 $(REPORTS)/unit_paths_$(STAGE).rpt
endif
