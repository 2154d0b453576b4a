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

# The router must keep every held clock, scan_en and test_mode net: with the
# holds off, the same change must fail for a moved clock net.
TOP_HOLD_BAD ?= build/eco_metal/hold_bad
.PHONY: eco-metal-hold-bad
eco-metal-hold-bad: $(TOP_BUILD)/change.eco
	@rm -rf $(TOP_HOLD_BAD) && mkdir -p $(TOP_HOLD_BAD)/reports
	@if ECO_HOLD=0 $(call eco_metal,$(TOP_SESSION),$(TOP_BASE)/final.odb,$(TOP_BUILD)/change.eco,$(TOP_HOLD_BAD)) \
		> $(TOP_HOLD_BAD)/eco_metal.log 2>&1; then \
		echo "FAIL: the change routed without holds passed"; exit 1; fi
	@grep -q "^ECO failed: the route moved [0-9]* held nets" $(TOP_HOLD_BAD)/eco_metal.log \
		|| { echo "FAIL: the change without holds failed for another reason"; tail -5 $(TOP_HOLD_BAD)/eco_metal.log; exit 1; }
	@grep "^ECO failed" $(TOP_HOLD_BAD)/eco_metal.log
	@echo "PASS: without holds the route moves a held net and the stage fails"
