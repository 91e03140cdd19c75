# Clock tree, routing, finishing, GDS and hand-off views of subband_convolver
# Included by the Makefile after its own layout stages, whose variables and layout_stage it uses.

PYTHON_EXE ?= python3
VIEWS := $(BUILD)/views
GDS := $(BUILD)/$(TOP).gds
PICTURE := $(BUILD)/$(TOP).png
UNIT_PICTURE := $(BUILD)/$(TOP)_units.png

.PHONY: clone cts route finish gds views picture unit_picture backend

# Layout stages after placement. Revision 1.1 makes its routed database by the ECO in flow/eco.mk,
# and release 1.3 by the supply ECO in flow/supply.mk.
ifeq ($(filter 1.1 1.3 1.3-1g25,$(REVISION)),)
$(eval $(call layout_stage,clone,$(call stamps,$(BUILD)/place.odb $(BUILD)/instances.tcl),flow/scan.tcl))
$(eval $(call layout_stage,cts,$(call stamps,$(BUILD)/clone.odb),flow/scan.tcl))
$(eval $(call layout_stage,route,$(call stamps,$(BUILD)/cts.odb),))
BACKEND_REPORTS = clone cts route finish
endif
$(eval $(call layout_stage,finish,$(call stamps,$(BUILD)/route.odb),))

# GDS: the final DEF streamed with the kit's layers, and the cells' own layout merged in
gds: $(GDS)
$(GDS): $(call stamps,$(BUILD)/finish.odb $(BUILD)/finish.def scripts/gds_merge.py)
	@echo "gds of $(TOP)"
	@start=$$(date +%s); $(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/finish.def --output $@ \
		> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
	@tail -3 $(BUILD)/gds.log

# Hand-off views: the abstract, netlist, parasitics and constraints first, then a timing model for
# each corner in a session of its own, so that one corner's delays never leak into the other's
VIEW_COMMON := $(call stamps,$(BUILD)/finish.odb flow/views.tcl $(LAYOUT_COMMON))
# $(call view_session,kind,target,prerequisites)
define view_session
$(2): $(3) $(VIEW_COMMON)
	@mkdir -p $(VIEWS)
	@echo "views $(1)"
	@start=$$$$(date +%s); VIEW_KIND=$(1) $$(call layout,flow/views.tcl,$(VIEWS)/$(1).log); \
	echo "views_$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
endef
$(eval $(call view_session,abstract,$(VIEWS)/$(TOP).lef,))
$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc: $(VIEWS)/$(TOP).lef ;
$(eval $(call view_session,slow,$(VIEWS)/$(TOP)_slow.lib,$(call stamps,$(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc)))
$(eval $(call view_session,fast,$(VIEWS)/$(TOP)_fast.lib,$(call stamps,$(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc)))
views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib
	@ls -l $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc \
		$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib

# Picture of the final layout
picture: $(PICTURE)
$(PICTURE): $(call stamps,$(BUILD)/finish.def scripts/layout_picture.tcl)
	@echo "picture of $(TOP)"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/finish.def LAYOUT_PICTURE=$@ \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }

# Picture of the placed cells coloured by top-level unit
unit_picture: $(UNIT_PICTURE)
$(UNIT_PICTURE): $(call stamps,$(BUILD)/finish.def scripts/unit_picture.py)
	@echo "unit picture of $(TOP)"
	@$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD)/finish.def --lef $(FLOORPLAN_LEFS) $(UNIT_PICTURE_ARGS) --output $@ \
		> $(BUILD)/unit_picture.log 2>&1 || { tail -20 $(BUILD)/unit_picture.log; exit 1; }

# Figures of the back-end stages in one file
backend: finish gds views picture unit_picture
	@for stage in $(BACKEND_REPORTS); do cat $(REPORTS)/$$stage.rpt; done > $(REPORTS)/backend.rpt
	@cat $(REPORTS)/finish_figures.rpt >> $(REPORTS)/backend.rpt
	@cat $(REPORTS)/backend.rpt

# Figures of the integration notes, regenerated from this build's views and reports; the committed
# copy must match them. The chains are read from the report written when cloned registers joined them.
.PHONY: handoff_figures handoff
handoff_figures: $(BUILD)/finish.odb $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib check_clock_tree
	$(PYTHON_EXE) scripts/handoff_figures.py --slow-lib $(VIEWS)/$(TOP)_slow.lib --fast-lib $(VIEWS)/$(TOP)_fast.lib \
		--lef $(VIEWS)/$(TOP).lef --sdc $(VIEWS)/$(TOP).sdc --clock-tree $(REPORTS)/check_clock_tree.rpt \
		--scan-chains $(SCAN_CHAIN_REPORT) --output $(BUILD)/handoff_figures.rst
	@diff -u $(HANDOFF_FIGURES) $(BUILD)/handoff_figures.rst | head -40; \
	cmp -s $(BUILD)/handoff_figures.rst $(HANDOFF_FIGURES) || \
		{ echo "$(HANDOFF_FIGURES) differs from the build: copy $(BUILD)/handoff_figures.rst over it"; exit 1; }

# Everything handed to chip integration
handoff: gds views handoff_figures
	@ls -l $(GDS) $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib \
		$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc
