# Metal-only changes: a change file applied to a level's released routed database
# with spares, ties and rewiring, then the level's GDS and views

# the stage at any level
# $(1) the level's session, $(2) routed database to change, $(3) change file, $(4) results folder
eco_metal = $(1) FLOW_RESULTS=$(4) FLOW_REPORTS=$(4)/reports ECO_START=$(2) ECO_CHANGE=$(3) \
	$(call layout,flow/lib/eco_metal.tcl)

.PHONY: eco-metal-tile eco-metal-tile-rtl eco-metal-tile-synth eco-metal-tile-stage eco-metal-tile-signoff eco-metal-bad

# tile rehearsal
ECO_TILE_BASE  ?= $(TILE_BUILD)
ECO_TILE_CASE  ?= tests/eco/fic_tile
ECO_TILE_BUILD ?= build/eco_metal/fic_tile
ECO_TILE_LOGS   = $(ECO_TILE_BUILD)/logs
ECO_TILE_RTL    = $(addprefix $(ECO_TILE_BUILD)/,$(TILE_RTL))

eco-metal-tile: eco-metal-tile-synth eco-metal-tile-stage
	$(MAKE) --no-print-directory TILE_BUILD=$(ECO_TILE_BUILD) ECO_TILE_BASE=$(ECO_TILE_BASE) \
		-o $(ECO_TILE_BUILD)/final.odb -o $(ECO_TILE_BUILD)/final.def $(ECO_TILE_BUILD)/final.gds tile-views
	@sed -n '1,/^seconds/p' $(ECO_TILE_BUILD)/reports/eco_metal.rpt

eco-metal-tile-rtl:   $(ECO_TILE_BUILD)/design.json
eco-metal-tile-synth: $(ECO_TILE_BUILD)/synth.v
eco-metal-tile-stage: $(ECO_TILE_BUILD)/reports/eco_metal.rpt

# The released RTL never changes: the patch is applied to a copy, and the
# design description names the copy.
$(ECO_TILE_BUILD)/design.json: $(wildcard rtl/*.v) designs/fic_tile.json $(ECO_TILE_CASE)/rtl.patch
	rm -rf $(ECO_TILE_BUILD)/rtl && mkdir -p $(ECO_TILE_BUILD) && cp -r rtl $(ECO_TILE_BUILD)/rtl
	patch -s -d $(ECO_TILE_BUILD) -p1 < $(ECO_TILE_CASE)/rtl.patch
	sed 's#"rtl/#"$(ECO_TILE_BUILD)/rtl/#' designs/fic_tile.json > $@

$(ECO_TILE_BUILD)/synth.v: $(ECO_TILE_BUILD)/design.json $(TILE_SDC_ALL) tools/synth.tcl flow/lib/kit.tcl
	@mkdir -p $(ECO_TILE_LOGS)
	$(call synthesize,fic_tile,$(ECO_TILE_BUILD),$(ECO_TILE_RTL),$(TILE_SDC),WORD_TRACKS=$(WORD_TRACKS)) \
		> $(ECO_TILE_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_TILE_LOGS)/synth.log; exit 1; }

# The stage writes its report last, after the database, DEF, netlist and
# parasitics. Older results go first, so that a refused change leaves none.
$(ECO_TILE_BUILD)/reports/eco_metal.rpt: $(ECO_TILE_BASE)/final.odb $(ECO_TILE_CASE)/change.eco $(TILE_COMMON) flow/lib/eco_metal.tcl
	@rm -rf $(ECO_TILE_BUILD)/final.* $(ECO_TILE_BUILD)/spef $(ECO_TILE_BUILD)/views $@
	@mkdir -p $(ECO_TILE_LOGS)
	$(call eco_metal,$(TILE_SESSION),$<,$(ECO_TILE_CASE)/change.eco,$(ECO_TILE_BUILD)) \
		> $(ECO_TILE_LOGS)/eco_metal.log 2>&1 || { grep -E "^ECO|Error" $(ECO_TILE_LOGS)/eco_metal.log || tail -20 $(ECO_TILE_LOGS)/eco_metal.log; exit 1; }

# The variant sign-off leaves out the function group, whose locked bench tests the released RTL.
eco-metal-tile-signoff: $(ECO_TILE_BUILD)/final.gds $(ECO_TILE_BUILD)/final.def $(ECO_TILE_BUILD)/synth.v
	$(signoff_locked) run -j $(SIGNOFF_THREADS) signoff/fic_tile_eco.toml --only logic,timing,layout,decks \
		--out build/signoff-eco/fic_tile

# Every bad change file must be refused for the reason that its '# refused:' line gives, and
# leave no results. A NAME.tcl beside NAME.eco plants a base cell change after the directives.
ECO_BAD_BUILD ?= build/eco_metal/bad

eco-metal-bad: $(ECO_TILE_BASE)/final.odb
	@rm -rf $(ECO_BAD_BUILD) && mkdir -p $(ECO_BAD_BUILD)
	@failed=0; count=0; \
	for change in tests/eco/bad/*.eco; do \
		name=$$(basename $$change .eco); out=$(ECO_BAD_BUILD)/$$name; count=$$((count + 1)); \
		reason=$$(sed -n 's/^# refused: //p' $$change); \
		plant=$$(test -f tests/eco/bad/$$name.tcl && echo ECO_PLANT=tests/eco/bad/$$name.tcl); \
		if [ -z "$$reason" ]; then echo "$$name: no '# refused:' line"; failed=$$((failed + 1)); continue; fi; \
		if env $(call eco_metal,$(TILE_SESSION) $$plant,$<,$$change,$$out) > $$out.log 2>&1; then \
			echo "$$name: the stage took a bad change"; failed=$$((failed + 1)); \
		elif ! grep "^ECO refused: " $$out.log | grep -qF "$$reason"; then \
			echo "$$name: not refused for '$$reason'"; grep -E "^ECO|rror" $$out.log | tail -3; failed=$$((failed + 1)); \
		elif ls $$out/final.* > /dev/null 2>&1; then \
			echo "$$name: refused, but results were written"; failed=$$((failed + 1)); \
		else \
			echo "$$name: $$(grep '^ECO refused: ' $$out.log)"; \
		fi; \
	done; \
	echo "$$((count - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$count -gt 0 ]

# Every held clock, scan_en and test_mode net must keep its wiring: the tile
# rehearsal's change with a clock leaf's wire taken off after the route must
# fail the stage, on that leaf.
ECO_HOLD_BAD ?= build/eco_metal/hold_bad

.PHONY: eco-metal-hold-bad
eco-metal-hold-bad: $(ECO_TILE_BASE)/final.odb
	@rm -rf $(ECO_HOLD_BAD) && mkdir -p $(ECO_HOLD_BAD)/reports
	@if ECO_PLANT_ROUTE=tests/cases/moved_clock_wire_tile.tcl \
		$(call eco_metal,$(TILE_SESSION),$<,$(ECO_TILE_CASE)/change.eco,$(ECO_HOLD_BAD)) \
		> $(ECO_HOLD_BAD)/eco_metal.log 2>&1; then \
		echo "FAIL: the change with a moved clock wire passed"; exit 1; fi
	@leaf=$$(sed -n 's/^planted: wiring taken off //p' $(ECO_HOLD_BAD)/eco_metal.log); \
		test -n "$$leaf" || { echo "FAIL: no clock wire was taken off"; tail -5 $(ECO_HOLD_BAD)/eco_metal.log; exit 1; }; \
		grep -q "^ECO failed: the route moved 1 held nets, first $$leaf$$" $(ECO_HOLD_BAD)/eco_metal.log \
		|| { echo "FAIL: the change with a moved clock wire failed for another reason"; tail -5 $(ECO_HOLD_BAD)/eco_metal.log; exit 1; }
	@grep "^ECO failed" $(ECO_HOLD_BAD)/eco_metal.log
	@echo "PASS: a moved clock wire fails the stage"
