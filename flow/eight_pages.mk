# Release 2.0: revision 2.0's RTL, eight tap pages in 128-word tap SRAMs, laid out on the compact
# floorplan. Included by the Makefile, whose variables it uses.

.PHONY: eight_pages_sources eight_pages eight_pages_handoff eight_pages_flow eight_pages_global_place eight_pages_early eight_pages_target

EIGHT_PAGES_PATCHES := $(LOW_POWER_PATCHES) eco/eight_pages.patch $(wildcard eco/eight_pages_tests.patch)
EIGHT_PAGES_SETTINGS := flow/settings_eight_pages.tcl

ifeq ($(REVISION),1.0)
$(EIGHT_PAGES_REVISION)/design.json: $(call stamps,design.json $(shell python3 scripts/design_sources.py design.json files) \
		$(wildcard tb/*) $(EIGHT_PAGES_PATCHES) scripts/eco_sources.py)
	@python3 scripts/eco_sources.py --design design.json --patches $(EIGHT_PAGES_PATCHES) --output $(EIGHT_PAGES_REVISION)
eight_pages_sources: $(EIGHT_PAGES_REVISION)/design.json
	@python3 scripts/grade_design.py --design $(EIGHT_PAGES_REVISION)/design.json --period-ns $(CLOCK_PERIOD_NS) \
		--settings $(EIGHT_PAGES_SETTINGS) --sdc $(FUNC_SDC) --output $(EIGHT_PAGES_SOURCES)/design.json

# The pins come from the 1.125 GHz floorplan, and are checked against the compact layout's abstract
eight_pages eight_pages_handoff eight_pages_flow eight_pages_global_place eight_pages_early eight_pages_target: eight_pages_sources floorplan
eight_pages: ; @$(EIGHT_PAGES_MAKE) backend
eight_pages_handoff: ; @$(EIGHT_PAGES_MAKE) handoff
eight_pages_flow: ; @$(EIGHT_PAGES_MAKE) flow
eight_pages_global_place: ; @$(EIGHT_PAGES_MAKE) global_place
eight_pages_early: ; @$(EIGHT_PAGES_MAKE) early EARLY_STAGE=global_place
# Any other target of the eight-page build: make eight_pages_target TARGET=name
eight_pages_target: ; @$(EIGHT_PAGES_MAKE) $(TARGET)

# The testbench runs of revision 2.0 in the simulator
EIGHT_PAGES_RUNS := eight_pages_bench_sim eight_pages_shadow_hold eight_pages_ring_chain eight_pages_reset_sweep eight_pages_sram_gates
.PHONY: $(EIGHT_PAGES_RUNS)
$(EIGHT_PAGES_RUNS): eight_pages_%: eight_pages_sources
	@$(EIGHT_PAGES_MAKE) $*
endif

# Revision 1.1's locked testbench, unchanged, on revision 2.0 (tests/eight_pages/compatibility.txt)
ifeq ($(REVISION),1.0)
.PHONY: eight_pages_compatibility
eight_pages_compatibility: eight_pages_sources low_power_sources
	@$(EIGHT_PAGES_MAKE) compatibility
endif

ifeq ($(REVISION),2.0)
LOCKED_DESIGN := $(LOW_POWER_REVISION)/design.json
.PHONY: compatibility
compatibility:
	@rm -rf $(SIM)/compatibility && mkdir -p $(SIM)/compatibility $(REPORTS)
	@pids=""; for run in $(shell python3 scripts/design_sources.py $(LOCKED_DESIGN) runs); do \
		( $(call simulate,$(shell python3 scripts/design_sources.py $(LOCKED_DESIGN) bench_top),--threads 1 \
		$(shell python3 scripts/design_sources.py $(LOCKED_DESIGN) bench_files) tests/eight_pages/compatibility_monitor.sv \
		$(RTL_FILES) $(SIM_MODELS),$(CELL_MODELS),$$(python3 scripts/design_sources.py $(LOCKED_DESIGN) plusargs $$run) \
		+max_errors=1000000 +period_ns=$(CLOCK_PERIOD_NS),$(SIM)/compatibility/run$$run.log) > /dev/null ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || true; done
	@python3 scripts/compatibility_report.py --design $(LOCKED_DESIGN) --logs $(SIM)/compatibility \
		--expected tests/eight_pages/compatibility.txt | tee $(REPORTS)/compatibility.rpt; exit $${PIPESTATUS[0]}

# Power and drop on the whole workload, beside the sign-off's streaming window
WORKLOAD_CONFIG := signoff/$(TOP)_eight_pages.workload.toml
.PHONY: workload_power
workload_power: backend power_sources
	@signoff run $(WORKLOAD_CONFIG) --only power,ir --out build/signoff/$(notdir $(basename $(WORKLOAD_CONFIG)))

PROJECT_CHECKS += compatibility
endif
