# Released top: the base's routed layout with the metal-only change of flow/fic_top/change
TOP_CHANGE_FILE ?= $(TOP_CHANGE)/change.eco

.PHONY: top-base top-change

top-base:   $(TOP_BASE)/final.checked
top-change: $(TOP_BUILD)/final.odb

# The change file names nets by base pins and clock leaves. Their names on this base go
# into a copy, which the stage reads.
$(TOP_BUILD)/change.eco: $(TOP_BASE)/final.checked $(TOP_CHANGE_FILE) flow/lib/eco_resolve.tcl
	@mkdir -p $(TOP_BUILD)/logs
	ECO_START=$(TOP_BASE)/final.odb ECO_SOURCE=$(TOP_CHANGE_FILE) ECO_RESOLVED=$@ $(call layout,flow/lib/eco_resolve.tcl) \
		> $(TOP_BUILD)/logs/resolve.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/resolve.log; rm -f $@; exit 1; }

# The change on the routed base. A refused change leaves no results.
$(TOP_BUILD)/final.sig: $(TOP_BUILD)/change.eco FORCE
	@scripts/stage_signature.sh $@ $< $(TOP_BASE)/final.odb $(TOP_BASE)/reports/scan_chains.rpt $(TOP_COMMON) \
		flow/lib/eco_metal.tcl flow/lib/scan_reorder.tcl

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sig
	@rm -rf $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds $(TOP_BUILD)/final_*.spef $(TOP_BUILD)/spef $(TOP_BUILD)/views $(TOP_BUILD)/reports/eco_metal.rpt
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(call eco_metal,$(TOP_SESSION),$(TOP_BASE)/final.odb,$(TOP_BUILD)/change.eco,$(TOP_BUILD)) \
		> $(TOP_BUILD)/logs/eco_metal.log 2>&1 || { grep -E "^ECO|Error" $(TOP_BUILD)/logs/eco_metal.log \
		|| tail -20 $(TOP_BUILD)/logs/eco_metal.log; rm -f $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v; exit 1; }
	@sed -n '/^directives/,/^seconds/p' $(TOP_BUILD)/reports/eco_metal.rpt

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# Every held clock, scan_en and test_mode net must keep its wiring: a clock
# wire removed after the route must fail the stage.
TOP_HOLD_BAD ?= build/eco_metal/hold_bad
.PHONY: eco-metal-hold-bad
eco-metal-hold-bad: $(TOP_BUILD)/change.eco
	@rm -rf $(TOP_HOLD_BAD) && mkdir -p $(TOP_HOLD_BAD)/reports
	@if ECO_PLANT_ROUTE=tests/cases/moved_clock_wire.tcl \
		$(call eco_metal,$(TOP_SESSION),$(TOP_BASE)/final.odb,$(TOP_BUILD)/change.eco,$(TOP_HOLD_BAD)) \
		> $(TOP_HOLD_BAD)/eco_metal.log 2>&1; then \
		echo "FAIL: the change with a moved clock wire passed"; exit 1; fi
	@grep -q "^ECO failed: the route moved 1 held nets, first clknet_leaf_49_fab_clk_root3804" $(TOP_HOLD_BAD)/eco_metal.log \
		|| { echo "FAIL: the change with a moved clock wire failed for another reason"; tail -5 $(TOP_HOLD_BAD)/eco_metal.log; exit 1; }
	@grep "^ECO failed" $(TOP_HOLD_BAD)/eco_metal.log
	@echo "PASS: a moved clock wire fails the stage"
