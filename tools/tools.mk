# Tool commands of the flow. The Makefile calls these and names no tool itself.

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck

# $(call synthesize,output folder,top,rtl files,log): also writes the cell count and area to summary.txt
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(THREADS) $(2) $(3) > $(4) 2>&1 \
	|| { tail -40 $(4); exit 1; }; \
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(4) > $(1)/summary.txt

# $(call layout,script,log)
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }

# $(call equivalence_reference,top,output,rtl files,log)
# The reference drops the scan outputs, which the RTL ties low and the layout drives from the chains
equivalence_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(2) $(3) > $(4) 2>&1 || { tail -40 $(4); exit 1; }

# $(call equivalence,job folder,log): the job and its inputs lie in the real folder, never through a link
equivalence = cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > $(2) 2>&1; status=$$?; \
	tail -15 $(2); exit $$status

SIMULATION_TOOL ?= poppy
TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIMULATION_TOOL) --version; $(EQUIVALENCE_TOOL) --version

# $(call simulate,top,sources,cell models,plusargs,log): four-state simulation, which passes only
# when the run exits cleanly and its last line is BENCH PASS
simulate = { $(SIMULATION_TOOL) sim --top $(1) --timescale 1ns/1ps $(2) $(foreach model,$(3),-v $(model)) $(4) \
	> $(5) 2>&1; status=$$?; last=$$(tail -1 $(5)); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -20 $(5); false; fi; }

# $(call simulate_netlist,top,sources,cell models,plusargs,log): the same for a gate-level netlist, whose
# cell models run with no path delays or timing checks
simulate_netlist = $(call simulate,$(1),--threads $(THREADS) -nospecify $(2),$(3),$(4),$(5))
