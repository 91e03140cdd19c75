# Release 1.5: revision 1.5's RTL laid out afresh on the compact floorplan. Included by the Makefile,
# whose variables it uses.

.PHONY: low_power_sources low_power low_power_handoff low_power_flow low_power_global_place low_power_early low_power_target

LOW_POWER_PATCHES := $(ECO_PATCHES) eco/low_power.patch
LOW_POWER_SETTINGS := flow/settings_low_power.tcl

ifeq ($(REVISION),1.0)
$(LOW_POWER_REVISION)/design.json: $(call stamps,design.json $(shell python3 scripts/design_sources.py design.json files) \
		$(wildcard tb/*) $(LOW_POWER_PATCHES) scripts/eco_sources.py)
	@python3 scripts/eco_sources.py --design design.json --patches $(LOW_POWER_PATCHES) --output $(LOW_POWER_REVISION)
low_power_sources: $(LOW_POWER_REVISION)/design.json
	@python3 scripts/grade_design.py --design $(LOW_POWER_REVISION)/design.json --period-ns $(CLOCK_PERIOD_NS) \
		--settings $(LOW_POWER_SETTINGS) --sdc $(FUNC_SDC) --output $(LOW_POWER_SOURCES)/design.json

# The pins come from the 1.125 GHz floorplan, and are checked against the compact layout's abstract
low_power low_power_handoff low_power_flow low_power_global_place low_power_early low_power_target: low_power_sources floorplan
low_power: ; @$(LOW_POWER_MAKE) backend
low_power_handoff: ; @$(LOW_POWER_MAKE) handoff
low_power_flow: ; @$(LOW_POWER_MAKE) flow
low_power_global_place: ; @$(LOW_POWER_MAKE) global_place
low_power_early: ; @$(LOW_POWER_MAKE) early EARLY_STAGE=global_place
# Any other target of the low-power build: make low_power_target TARGET=name
low_power_target: ; @$(LOW_POWER_MAKE) $(TARGET)

# The testbench runs of revision 1.5 in the simulator
LOW_POWER_RUNS := low_power_bench_sim low_power_shadow_hold low_power_ring_chain low_power_reset_sweep low_power_sram_gates
.PHONY: $(LOW_POWER_RUNS)
$(LOW_POWER_RUNS): low_power_%: low_power_sources
	@$(LOW_POWER_MAKE) $*
endif

ifneq ($(filter 1.5 2.0,$(REVISION)),)
# The testbench runs with a check bound into every SRAM wrapper: each gated clock edge comes with the
# enable that the macro samples, and there are as many gated edges as enabled ones
SRAM_GATE_CHECK := tests/sram_gate_check.sv
.PHONY: sram_gates
sram_gates:
	@rm -rf $(SIM)/sram_gates && mkdir -p $(SIM)/sram_gates $(REPORTS)
	@failed=0; for run in $(shell python3 scripts/design_sources.py $(DESIGN) runs); do \
		plusargs=$$(python3 scripts/design_sources.py $(DESIGN) plusargs $$run); log=$(SIM)/sram_gates/run$$run.log; \
		if $(call simulate,$(shell python3 scripts/design_sources.py $(DESIGN) bench_top),\
			$(shell python3 scripts/design_sources.py $(DESIGN) bench_files) $(SRAM_GATE_CHECK) $(RTL_FILES) $(SIM_MODELS),\
			$(CELL_MODELS),$$plusargs +period_ns=$(CLOCK_PERIOD_NS),$$log) > /dev/null; then result=PASS; \
		else result=FAIL; failed=1; fi; \
		gates=$$(grep -c "^sram gate " $$log); \
		edges=$$(sed -n 's/^sram gate .*: \([0-9]*\) gated edges.*/\1/p' $$log | awk '{n += $$1} END {print n + 0}'); \
		[ $$gates -eq 10 ] || { result=FAIL; failed=1; }; \
		echo "$$result  sram_gates run $$run ($$plusargs): $$gates gates reported, $$edges gated edges, $$(tail -1 $$log)"; \
		grep -h "^ERROR\|Error" $$log | head -3 | sed 's/^/      /'; \
	done | tee $(REPORTS)/sram_gates.rpt; \
	! grep -q "^FAIL" $(REPORTS)/sram_gates.rpt

# The compact layout's abstract, which the pins and straps must equal
build/compact/flow/views/$(TOP).lef:
	@$(MAKE) --no-print-directory REVISION=1.0 BUILD=build/flow DESIGN=design.json THREADS=$(THREADS) compact_target TARGET=views

# Setup slack at SS beyond the uncertainty, from the layout's sign-off run
.PHONY: setup_margin
setup_margin:
	@mkdir -p $(REPORTS)
	@python3 scripts/check_setup_margin.py --run $(SIGNOFF_DIR) --margin-ps 10 | tee $(REPORTS)/setup_margin.rpt; \
	exit $${PIPESTATUS[0]}

PROJECT_CHECKS += setup_margin sram_gates
endif

# Power and drop in the workload's streaming window (19.1 to 22.9 us) for releases 1.4 and 1.5, and
# the power breakdown of their sign-off runs and of release 2.0's
ifneq ($(filter 1.4 1.5,$(REVISION)),)
STEADY_CONFIG := $(basename $(SIGNOFF_CONFIG)).steady.toml
.PHONY: steady_power
steady_power: backend power_sources
	@signoff run $(STEADY_CONFIG) --only power,ir --out build/signoff/$(notdir $(basename $(STEADY_CONFIG)))
endif

# Release 1.5 in release 2.0's streaming window
ifeq ($(REVISION),1.5)
STREAMING_CONFIG := $(basename $(SIGNOFF_CONFIG)).streaming.toml
.PHONY: streaming_power
streaming_power: backend power_sources
	@signoff run $(STREAMING_CONFIG) --only power,ir --out build/signoff/$(notdir $(basename $(STREAMING_CONFIG)))
endif

ifneq ($(filter 1.4 1.5 2.0,$(REVISION)),)
# Power of the layout's sign-off run by unit and by kind. The clock-pin run reads the libraries,
# database, parasitics and activity that the sign-off's power analysis read.
SIGNOFF_POWER = $(SIGNOFF_DIR)/power/power.tcl
signoff_power_input = $(shell sed -n 's/^set ::so::$(1) "\{0,1\}\(.*\)"\{0,1\}$$/\1/p' $(SIGNOFF_POWER) | sed 's/^\[list //; s/\]$$//; s/"//g')
.PHONY: power_breakdown
power_breakdown:
	@mkdir -p $(REPORTS)
	@test -f $(SIGNOFF_POWER) || { echo "$(SIGNOFF_POWER) is missing: run the sign-off first"; exit 1; }
	@POWER_LIBS="$(call signoff_power_input,libs)" POWER_ODB=$(call signoff_power_input,odb) \
		POWER_SPEF=$(call signoff_power_input,spef) POWER_ACTIVITY=$(call signoff_power_input,annotate) \
		POWER_SDC=$(SIGNOFF_DIR)/power/ports.sdc POWER_TABLE=$(REPORTS)/power_clock_pins.tsv \
		openroad -no_init -no_splash -threads 4 -exit scripts/power_clock_pins.tcl > $(BUILD)/power_clock_pins.log 2>&1 \
		|| { tail -20 $(BUILD)/power_clock_pins.log; exit 1; }
	@python3 scripts/power_breakdown.py $(SIGNOFF_DIR) --clock-pins $(REPORTS)/power_clock_pins.tsv \
		--netlist $(SIGNOFF_DIR)/layout/final.v | tee $(REPORTS)/power_breakdown.rst; exit $${PIPESTATUS[0]}
endif
