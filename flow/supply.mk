# Release 1.3: the metal-only ECO of the supply straps over the tap SRAMs, on the finished databases
# of revision 1.1 and of the 1.25 GHz grade. Included by the Makefile, whose variables it uses.

.PHONY: supply supply_handoff supply_target grade_supply grade_supply_handoff grade_supply_target

ifeq ($(REVISION),1.0)
# Each starts from its base's finished layout: make supply_target TARGET=name for any other target
supply supply_handoff supply_target: eco_sources eco
grade_supply grade_supply_handoff grade_supply_target: grade_sources grade
supply: ; @$(SUPPLY_MAKE) backend
supply_handoff: ; @$(SUPPLY_MAKE) handoff
supply_target: ; @$(SUPPLY_MAKE) $(TARGET)
grade_supply: ; @$(GRADE_SUPPLY_MAKE) backend
grade_supply_handoff: ; @$(GRADE_SUPPLY_MAKE) handoff
grade_supply_target: ; @$(GRADE_SUPPLY_MAKE) $(TARGET)
endif

ifneq ($(filter 1.3 1.3-1g25,$(REVISION)),)
# SUPPLY_SHUFFLE=SEED takes the SRAMs and the rerouted nets in a random order, which must give the
# same layout; a change of it reruns the stage
SUPPLY_SHUFFLE ?=
$(HASH)/supply_order.sha256: FORCE
	@mkdir -p $(@D)
	@echo "shuffle $(SUPPLY_SHUFFLE)" > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The supply ECO writes this build's routed database, from which the finish stage goes on as in 1.0
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(call stamps,$(START_BUILD)/finish.odb flow/supply.tcl flow/settings_supply.tcl $(LAYOUT_COMMON)) \
		$(HASH)/supply_order.sha256
	@mkdir -p $(REPORTS)
	@echo "layout stage supply"
	@start=$$(date +%s); SUPPLY_START=$(START_BUILD)/finish.odb SUPPLY_SHUFFLE=$(SUPPLY_SHUFFLE) \
		$(call layout,flow/supply.tcl,$(BUILD)/supply.log); \
	echo "supply $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt
	@cat $(REPORTS)/supply_changes.rpt | grep -v "^rerouted "
BACKEND_REPORTS = supply_changes finish
check_floorplan_final: $(BUILD)/instances.tcl

# The straps over the tap SRAMs, before and after the ECO
.PHONY: straps_picture
STRAPS_PICTURE := $(BUILD)/$(TOP)_straps.png
straps_picture: $(STRAPS_PICTURE)
$(STRAPS_PICTURE): $(call stamps,$(BUILD)/finish.def $(START_BUILD)/finish.def scripts/supply_picture.tcl)
	@echo "pictures of the straps over the tap SRAMs"
	@for layout in $(START_BUILD)/finish.def:$(BUILD)/$(TOP)_straps_before.png $(BUILD)/finish.def:$@; do \
		QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$${layout%%:*} LAYOUT_PICTURE=$${layout#*:} \
		openroad -no_init -no_splash -exit scripts/supply_picture.tcl > $(BUILD)/straps_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/straps_picture.log; exit 1; }; done
backend: straps_picture
endif
