# Revision 1.1: the patched sources, the cones of the changed registers, and the ECO stage on the
# finished 1.0 database. Included by the Makefile, whose variables it uses.

.PHONY: eco_sources eco eco_handoff reset_sweep reset_sweep_1_0

ECO_PATCHES := eco/rtl.patch eco/tests.patch
BENCH_FILES_1_0 = $(shell python3 scripts/design_sources.py design.json bench_files)

ifeq ($(REVISION),1.0)
$(ECO_SOURCES)/design.json: $(call stamps,design.json $(shell python3 scripts/design_sources.py design.json files) \
		$(wildcard tb/*) $(ECO_PATCHES) scripts/eco_sources.py)
	@python3 scripts/eco_sources.py --design design.json --patches $(ECO_PATCHES) --output $(ECO_SOURCES)
eco_sources: $(ECO_SOURCES)/design.json

# The ECO layout and its hand-off views, after the 1.0 layout that it starts from
eco: eco_sources backend
	@$(ECO_MAKE) backend
eco_handoff: eco_sources backend
	@$(ECO_MAKE) handoff

# The reset sweep runs on revision 1.1's RTL and testbench
reset_sweep reset_sweep_1_0: eco_sources
	@$(ECO_MAKE) $@

# The testbench runs of revision 1.1 in the simulator
ECO_RUNS := eco_bench_sim eco_shadow_hold eco_ring_chain
.PHONY: $(ECO_RUNS)
$(ECO_RUNS): eco_%: eco_sources
	@$(ECO_MAKE) $*
endif

# Revision 1.1's RTL and testbench, in the ECO, the speed grade and the compact layout, revision
# 1.5's RTL, which keeps that testbench, and revision 2.0 with its own
ifneq ($(filter 1.1 1.2 1.3 1.3-1g25 1.4 1.5 2.0,$(REVISION)),)
# Core and ring resets started in every clk cycle of a swap and of a query handshake, of every
# length from 1 to 40 cycles and at three ring_clk phases, with the answer hold check bound into
# the testbench. The cases are dealt out to THREADS simulator processes of one thread each.
ANSWER_CHECK := $(TB_DIR)/answer_hold_check.sv
SWEEP_PLUSARGS = +test=reset_sweep +seed=8 +sweep_full +watchdog_us=1000000 +period_ns=$(CLOCK_PERIOD_NS)
BENCH_TOP = $(shell python3 scripts/design_sources.py $(DESIGN) bench_top)
BENCH_FILES = $(shell python3 scripts/design_sources.py $(DESIGN) bench_files)
# The check also reads the ring side's view of the core reset, in an RTL that has one
answer_check_defines = $(if $(shell grep -l core_reset_seen $(filter %/ring_interface.sv,$(1)) 2> /dev/null),-D RING_SEES_CORE_RESET)

reset_sweep:
	@rm -rf $(SIM)/reset_sweep && mkdir -p $(SIM)/reset_sweep $(REPORTS)
	@start=$$(date +%s); pids=""; \
	for slice in $$(seq 0 $$(( $(THREADS) - 1 ))); do \
		( $(call simulate,$(BENCH_TOP),--threads 1 $(BENCH_FILES) $(call answer_check_defines,$(RTL_FILES)) \
		$(ANSWER_CHECK) $(RTL_FILES) $(SIM_MODELS),$(CELL_MODELS),$(SWEEP_PLUSARGS) +sweep_slice=$$slice \
		+sweep_slices=$(THREADS),$(SIM)/reset_sweep/slice$$slice.log) > /dev/null ) & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for slice in $$(seq 0 $$(( $(THREADS) - 1 ))); do log=$(SIM)/reset_sweep/slice$$slice.log; \
		summary=$$(grep -h "^reset sweep slice" $$log || echo "reset sweep slice $$slice gave no summary"); \
		held=$$(grep -h "^answer held at" $$log | sed 's/, [0-9]* reference.*//'); \
		echo "      $$summary, $$held, $$(tail -1 $$log)"; done > $(REPORTS)/reset_sweep.rpt; \
	grep -h "^reset sweep windows" $(SIM)/reset_sweep/slice0.log | sed 's/^/      /' >> $(REPORTS)/reset_sweep.rpt; \
	grep -h "^reset sweep starts by part:" $(SIM)/reset_sweep/slice*.log | awk '{for (i = 6; i < NF; i += 2) n[$$i] += $$(i + 1)} \
		END {printf "      reset sweep starts by part:"; split("before taking armed commit fill answer fall", part, " "); \
		for (i = 1; i <= 7; i++) printf " %s %d", part[i], n[part[i]]; print ""}' >> $(REPORTS)/reset_sweep.rpt; \
	grep -h "^ERROR" $(SIM)/reset_sweep/slice*.log | head -20 | sed 's/^/      /' >> $(REPORTS)/reset_sweep.rpt; \
	cases=$$(sed -n 's/^reset sweep slice .*: \([0-9]*\) cases.*/\1/p' $(SIM)/reset_sweep/slice*.log | awk '{n += $$1} END {print n + 0}'); \
	takes=$$(sed -n 's/^answer held at \([0-9]*\) takes.*/\1/p' $(SIM)/reset_sweep/slice*.log | awk '{n += $$1} END {print n + 0}'); \
	if [ $$failed -eq 0 ] && [ $$cases -gt 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result  reset_sweep: $$cases cases, $$takes answer takes checked" >> $(REPORTS)/reset_sweep.rpt; \
	echo "      $(THREADS) processes, $$(( $$(date +%s) - start )) s" >> $(REPORTS)/reset_sweep.rpt; \
	cat $(REPORTS)/reset_sweep.rpt; [ $$result = PASS ]

# On the RTL of revision 1.0, which rtl/ keeps, the sweep's core resets of 18 cycles in the answer
# of a swap must fail in the answer hold check: the core answers the old request again just before
# the ring side, still seeing the old acknowledge, takes the answer.
RTL_FILES_1_0 = $(shell python3 scripts/design_sources.py design.json files)
reset_sweep_1_0:
	@rm -rf $(SIM)/reset_sweep_1_0 && mkdir -p $(SIM)/reset_sweep_1_0 $(REPORTS)
	@if $(call simulate,$(BENCH_TOP),--threads 1 $(BENCH_FILES) $(call answer_check_defines,$(RTL_FILES_1_0)) \
		$(ANSWER_CHECK) $(RTL_FILES_1_0) $(SIM_MODELS),$(CELL_MODELS),$(SWEEP_PLUSARGS) +sweep_reset=core \
		+sweep_kind=swap +sweep_phase=0 +sweep_part=answer +sweep_length=18 +max_errors=1000,\
		$(SIM)/reset_sweep_1_0/sweep.log) > /dev/null; then echo "reset sweep passed on revision 1.0"; exit 1; fi
	@grep -h "^ERROR" $(SIM)/reset_sweep_1_0/sweep.log > $(REPORTS)/reset_sweep_1_0.rpt; \
	grep -q "before the ring_clk edge at which the ring side took it" $(REPORTS)/reset_sweep_1_0.rpt \
		|| { tail -20 $(SIM)/reset_sweep_1_0/sweep.log; echo "reset sweep on revision 1.0 did not see the answer change before the take"; exit 1; }
	@grep -h -m 2 -A1 "before the ring_clk edge at which the ring side took it" $(SIM)/reset_sweep_1_0/sweep.log
	@echo "reset sweep fails on revision 1.0 as it should, $$(grep -c "^ERROR" $(REPORTS)/reset_sweep_1_0.rpt) errors"

endif

ifeq ($(REVISION),1.1)
# Order of the ECO's inputs. ECO_CONES_THREADS sets the equivalence checker's threads in the cone
# rounds, and ECO_SHUFFLE=SEED shuffles the points after every round and the edits that the layout
# stage reads. The ECO must come out the same whatever either is; a change of them reruns it.
ECO_CONES_THREADS ?= $(THREADS)
ECO_SHUFFLE ?=
shuffle_lines = shuf --random-source=<(yes $(ECO_SHUFFLE)) -o $(2) $(1)
$(HASH)/eco_order.sha256: FORCE
	@mkdir -p $(@D)
	@echo "cone threads $(ECO_CONES_THREADS) shuffle $(ECO_SHUFFLE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cones of the changed registers: rounds of equivalence between the 1.0 netlist with the cones
# brought in and the 1.1 netlist, each adding the points that still differ, until the two are
# equal register by register
ECO_CONES_DIR = $(shell mkdir -p $(BUILD)/cones && realpath $(BUILD)/cones)
START_NETLIST := $(START_BUILD)/synth/$(TOP).v
$(BUILD)/eco_edits.tcl: $(call stamps,$(SYNTH_NETLIST) $(START_NETLIST) scripts/eco_cones.py tools/equivalence_job.py \
		tools/tools.mk) $(HASH)/eco_order.sha256
	@rm -rf $(ECO_CONES_DIR) && mkdir -p $(ECO_CONES_DIR)/inputs $(REPORTS)
	@cp $(SYNTH_NETLIST) $(ECO_CONES_DIR)/inputs/new.v
	@python3 tools/equivalence_job.py --golden edited.v --netlist new.v --strict --threads $(ECO_CONES_THREADS) $(TOP) \
		$(EQUIVALENCE_LIBS) > $(ECO_CONES_DIR)/job.yaml
	@: > $(ECO_CONES_DIR)/points.txt; : > $(REPORTS)/eco_cones.rpt; \
	for round in 1 2 3 4 5 6 7 8; do \
		python3 scripts/eco_cones.py --old $(START_NETLIST) --new $(SYNTH_NETLIST) --liberty $(EQUIVALENCE_LIBS) \
			--points $(ECO_CONES_DIR)/points.txt --netlist-output $(ECO_CONES_DIR)/inputs/edited.v \
			--edits-output $(ECO_CONES_DIR)/edits.tcl --report $(ECO_CONES_DIR)/cones.json \
			| sed "s/^/round $$round: /" | tee -a $(REPORTS)/eco_cones.rpt; \
		[ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
		if ( $(call equivalence,$(ECO_CONES_DIR),$(ECO_CONES_DIR)/round_$$round.log) ) > /dev/null; then \
			echo "round $$round: the 1.0 netlist with the cones is equal to the 1.1 netlist" | tee -a $(REPORTS)/eco_cones.rpt; \
			cp $(ECO_CONES_DIR)/edits.tcl $@; exit 0; fi; \
		python3 tools/equivalence_job.py points $(ECO_CONES_DIR) >> $(ECO_CONES_DIR)/points.txt || exit 1; \
		$(if $(ECO_SHUFFLE),$(call shuffle_lines,$(ECO_CONES_DIR)/points.txt,$(ECO_CONES_DIR)/points.txt) || exit 1;) \
	done; echo "the cones are still unequal after 8 rounds"; exit 1

# Hold slack of the start layout, which the ECO keeps
export ECO_START := $(START_BUILD)/finish.odb
export ECO_START_SPEF := $(START_BUILD)/finish.spef
$(BUILD)/eco_start_hold.tsv: $(call stamps,$(START_BUILD)/finish.odb $(START_BUILD)/finish.spef flow/eco_start.tcl \
		flow/eco_corners.tcl $(LAYOUT_COMMON))
	@mkdir -p $(REPORTS)
	@$(call layout,flow/eco_start.tcl,$(BUILD)/eco_start.log)

# The ECO stage writes this build's routed database, from which the finish stage goes on as in 1.0
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(call stamps,$(START_BUILD)/finish.odb $(BUILD)/eco_start_hold.tsv $(BUILD)/eco_edits.tcl \
		$(BUILD)/instances.tcl flow/eco.tcl flow/eco_corners.tcl flow/scan.tcl $(LAYOUT_COMMON)) $(HASH)/eco_order.sha256
	@mkdir -p $(REPORTS)
	@echo "layout stage eco"
	@$(if $(ECO_SHUFFLE),$(call shuffle_lines,$(BUILD)/eco_edits.tcl,$(BUILD)/eco_edits_shuffled.tcl))
	@start=$$(date +%s); ECO_START_HOLD=$(BUILD)/eco_start_hold.tsv \
		ECO_EDITS=$(BUILD)/$(if $(ECO_SHUFFLE),eco_edits_shuffled.tcl,eco_edits.tcl) \
		$(call layout,flow/eco.tcl,$(BUILD)/eco.log); \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
	@head -5 $(REPORTS)/eco_changes.rpt
BACKEND_REPORTS = route finish eco_changes
UNIT_PICTURE_ARGS = --changes $(REPORTS)/eco_changes.rpt

# The [frozen] table of the ECO's sign-off configuration, generated from the change report; the
# committed copy must match it
.PHONY: eco_frozen hold_compare
ECO_FROZEN := signoff/$(TOP)_eco.frozen.toml
eco_frozen: $(BUILD)/route.odb
	@python3 scripts/eco_frozen.py --changes $(REPORTS)/eco_changes.rpt --start $(START_BUILD)/finish.def \
		--output $(BUILD)/frozen.toml
	@cmp -s $(BUILD)/frozen.toml $(ECO_FROZEN) || { diff -u $(ECO_FROZEN) $(BUILD)/frozen.toml | head -20; \
		echo "$(ECO_FROZEN) differs from the ECO: copy $(BUILD)/frozen.toml over it"; exit 1; }
signoff_run: eco_frozen

# Hold slack of every endpoint against the 1.0 sign-off run: the scan inputs gain their margin, and
# no endpoint that the ECO left alone loses more than a picosecond
hold_compare: $(BUILD)/route.odb
	@mkdir -p $(REPORTS)
	@python3 scripts/hold_compare.py --before build/signoff/$(TOP) --after build/signoff/$(TOP)_eco \
		--changes $(REPORTS)/eco_changes.rpt | tee $(REPORTS)/hold_compare.rpt; exit $${PIPESTATUS[0]}
PROJECT_CHECKS += eco_frozen hold_compare reset_sweep
endif
