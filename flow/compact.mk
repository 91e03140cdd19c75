# Release 1.4: revision 1.1's RTL laid out afresh at 1.125 GHz on the compact outline. Included by
# the Makefile, whose variables it uses.

.PHONY: compact_sources compact compact_handoff compact_flow compact_global_place compact_early compact_target

COMPACT_SETTINGS := flow/settings_compact.tcl

ifeq ($(REVISION),1.0)
compact_sources: eco_sources
	@python3 scripts/grade_design.py --design $(ECO_SOURCES)/design.json --period-ns $(CLOCK_PERIOD_NS) \
		--settings $(COMPACT_SETTINGS) --sdc $(FUNC_SDC) --output $(COMPACT_SOURCES)/design.json

# The compact layout's pins come from the 1.125 GHz floorplan
compact compact_handoff compact_flow compact_global_place compact_early compact_target: compact_sources floorplan
compact: ; @$(COMPACT_MAKE) backend
compact_handoff: ; @$(COMPACT_MAKE) handoff
compact_flow: ; @$(COMPACT_MAKE) flow
compact_global_place: ; @$(COMPACT_MAKE) global_place
compact_early: ; @$(COMPACT_MAKE) early EARLY_STAGE=global_place
# Any other target of the compact build: make compact_target TARGET=name
compact_target: ; @$(COMPACT_MAKE) $(TARGET)
endif
