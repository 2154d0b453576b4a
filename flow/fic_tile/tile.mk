# Routing tile: synthesis, floorplan, placement, clock tree, checks and views
WORD_TRACKS ?= 5
TILE_BUILD  ?= build/fic_tile
TILE_FLOW   := flow/fic_tile
TILE_LOGS   := $(TILE_BUILD)/logs
TILE_RTL    := rtl/fic_tile.v $(filter-out rtl/fic_tile.v,$(wildcard rtl/fic_tile_*.v)) \
               rtl/fic_clock_gate.v rtl/fic_reset_sync.v
TILE_SDC    := constraints/fic_tile/func.sdc
TILE_SDC_ALL = $(wildcard constraints/fic_tile/*.sdc)

# Every stage of a level reads the session, the kit and the level's settings
TILE_COMMON  = flow/lib/session.tcl flow/lib/kit.tcl $(TILE_FLOW)/setup.tcl $(TILE_SDC_ALL)
TILE_SESSION = FLOW_LEVEL_DIR=$(TILE_FLOW) FLOW_RESULTS=$(TILE_BUILD) FLOW_REPORTS=$(TILE_BUILD)/reports \
               FLOW_SDC=$(TILE_SDC) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks
signature    = scripts/stage_signature.sh

.PHONY: tile-synth tile-floorplan tile-place1 tile-stitch tile-place tile-cts tile-route tile-eco tile-finish tile-gds tile-picture tile-views tile-signoff \
        eco-tile-bad ci-tile equivalence-tile early-tile check-floorplan-tile check-floorplan-bad FORCE

tile-synth:     $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place1:    $(TILE_BUILD)/3_1_place1.odb
tile-stitch:    $(TILE_BUILD)/3_2_stitch.odb
tile-place:     $(TILE_BUILD)/3_3_place.odb
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-route:     $(TILE_BUILD)/5_2_route.odb
tile-eco:       $(TILE_BUILD)/5_3_eco.odb

# synthesis
$(TILE_BUILD)/synth.sig: FORCE
	@$(signature) $@ $(TILE_RTL) $(TILE_SDC_ALL) tools/synth.tcl flow/lib/kit.tcl WORD_TRACKS=$(WORD_TRACKS)

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.sig
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	$(call synthesize,fic_tile,$(TILE_BUILD),$(TILE_RTL),$(TILE_SDC),WORD_TRACKS=$(WORD_TRACKS)) \
		> $(TILE_LOGS)/synth.log 2>&1 || { tail -20 $(TILE_LOGS)/synth.log; exit 1; }

# Each layout stage: its signature over the previous database and its scripts
define tile_stage
$(TILE_BUILD)/$(1).sig: $(TILE_BUILD)/$(2) FORCE
	@$$(signature) $$@ $$< $(TILE_COMMON) $(3)

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).sig
	@mkdir -p $(TILE_LOGS)
	$(TILE_SESSION) $$(call layout,$(firstword $(3))) > $(TILE_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(TILE_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,2_floorplan,synth.v,flow/lib/floorplan.tcl $(TILE_FLOW)/floorplan.tcl flow/lib/scan_swap.tcl flow/lib/report.tcl))
$(eval $(call tile_stage,3_1_place1,2_floorplan.odb,flow/lib/place1.tcl))
$(eval $(call tile_stage,3_2_stitch,3_1_place1.odb,flow/lib/scan_stitch.tcl))
$(eval $(call tile_stage,3_3_place,3_2_stitch.odb,flow/lib/place.tcl flow/lib/spares.tcl flow/lib/report.tcl))
$(eval $(call tile_stage,4_cts,3_3_place.odb,flow/lib/cts.tcl $(TILE_FLOW)/clock.tcl flow/lib/spares.tcl flow/lib/report.tcl))
$(eval $(call tile_stage,5_2_route,4_cts.odb,flow/lib/route.tcl flow/lib/report.tcl tools/hooks/route_settings.tcl tools/hooks/route_repair.tcl))
$(eval $(call tile_stage,5_3_eco,5_2_route.odb,$(TILE_FLOW)/eco.tcl flow/lib/eco.tcl flow/lib/report.tcl tools/hooks/route_settings.tcl))

# The ECO must repair a routed tile that misses setup at SS and hold at FF, and route its repair
# clean. The bad tile is made from the good one by a test case.
TILE_ECO_BAD ?= build/eco_work/tile_bad
TILE_ECO_BAD_SESSION = $(TILE_SESSION) FLOW_RESULTS=$(TILE_ECO_BAD) FLOW_REPORTS=$(TILE_ECO_BAD)/reports

eco-tile-bad: $(TILE_BUILD)/5_2_route.odb
	@rm -rf $(TILE_ECO_BAD) && mkdir -p $(TILE_ECO_BAD)/logs
	cp $< $(TILE_ECO_BAD)/5_2_route.odb
	$(TILE_ECO_BAD_SESSION) $(call layout,tests/cases/eco_misses.tcl) > $(TILE_ECO_BAD)/logs/misses.log 2>&1 \
		|| { tail -20 $(TILE_ECO_BAD)/logs/misses.log; exit 1; }
	@grep -E "^(Slow|Fast) path|^Misses" $(TILE_ECO_BAD)/logs/misses.log
	$(TILE_ECO_BAD_SESSION) $(call layout,$(TILE_FLOW)/eco.tcl) > $(TILE_ECO_BAD)/logs/5_3_eco.log 2>&1 \
		|| { tail -20 $(TILE_ECO_BAD)/logs/5_3_eco.log; exit 1; }
	@sed '/^antenna_violations/q' $(TILE_ECO_BAD)/reports/5_3_eco.rpt
	@awk '$$1 == "setup_ss_ps" { setup_before = $$2; setup_after = $$3 } \
		$$1 == "hold_ff_ps" { hold_before = $$2; hold_after = $$3 } \
		$$1 ~ /_endpoints$$|^max_/ { left += $$3 } \
		$$1 ~ /^cells_(inserted|resized|removed)$$/ { changed += $$2 } \
		$$1 == "nets_rerouted" { rerouted = $$2 } \
		$$1 ~ /^(router_markers|antenna_violations)$$/ { faults += $$2; checked++ } \
		END { \
			if (setup_before == "" || setup_before >= 0 || hold_before >= 0) { print "the bad tile does not miss setup and hold"; exit 1 } \
			if (setup_after == "" || setup_after < 0 || hold_after < 0 || left > 0) { print "the ECO left misses on the bad tile"; exit 1 } \
			if (changed == 0 || rerouted == 0 || checked != 2 || faults > 0) { print "the ECO did not route a clean repair"; exit 1 } \
			print "the ECO repaired the bad tile and routed it clean" }' $(TILE_ECO_BAD)/reports/5_3_eco.rpt

# continuous integration
ci-tile: $(TILE_BUILD)/3_3_place.odb
	$(TILE_SESSION) $(call layout,flow/lib/ci_checks.tcl) > $(TILE_LOGS)/ci_checks.log 2>&1 \
		|| { tail -20 $(TILE_LOGS)/ci_checks.log; exit 1; }
	@tail -8 $(TILE_LOGS)/ci_checks.log

EQUIVALENCE_LIBS = $(shell tclsh flow/lib/kit.tcl ss)

equivalence-tile: $(TILE_BUILD)/3_3_place.odb
	$(call equivalence,$(TILE_BUILD)/equivalence,fic_tile,$(TILE_RTL),WORD_TRACKS=$(WORD_TRACKS),$(TILE_BUILD)/3_3_place.v,$(TILE_BUILD)/synth_stages,fab_clk,scan_en,scan_out)

early-tile: $(TILE_BUILD)/3_3_place.odb
	signoff run -j $(THREADS) signoff/fic_tile.toml --early $(TILE_BUILD)/3_3_place.def --out build/signoff-early/fic_tile

check-floorplan-tile: $(TILE_BUILD)/3_3_place.odb
	$(TILE_SESSION) openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The check must refuse a small tile whose pins and chains break the rules,
# and refuse it for those faults, not for a crash.
TILE_BAD_LOG = $(TILE_LOGS)/check_floorplan_bad.log
check-floorplan-bad:
	@mkdir -p $(TILE_LOGS)
	@! FLOW_LEVEL_DIR=$(TILE_FLOW) FLOOR_DEF=tests/cases/bad_floorplan.def \
		FLOOR_SETTINGS=tests/cases/bad_floorplan_settings.tcl openroad -threads 1 -exit \
		scripts/check_floorplan.tcl > $(TILE_BAD_LOG) 2>&1 || { echo "the floorplan check passed a bad tile"; exit 1; }
	@grep "^FAIL" $(TILE_BAD_LOG)
	@grep -q "^floorplan check: [0-9]* faults" $(TILE_BAD_LOG) || { echo "the floorplan check did not run to its end"; exit 1; }
	@echo "the floorplan check refused the bad tile"

# final database, netlist, parasitics and GDS, from the ECO's database
TILE_ROUTED ?= 5_3_eco
$(TILE_BUILD)/final.sig: $(TILE_BUILD)/$(TILE_ROUTED).odb FORCE
	@$(signature) $@ $< $(TILE_COMMON) flow/lib/finish.tcl flow/lib/report.tcl ROUTED=$(TILE_ROUTED)

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.sig
	$(TILE_SESSION) FLOW_ROUTED=$(TILE_ROUTED) $(call layout,flow/lib/finish.tcl) > $(TILE_LOGS)/6_finish.log 2>&1 \
		|| { tail -20 $(TILE_LOGS)/6_finish.log; exit 1; }

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/spef/fic_tile.spef: $(TILE_BUILD)/final.odb

KIT_DIR   = $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   = $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def flow/lib/gds_merge.py
	klayout -zz -r flow/lib/gds_merge.py -rd design=fic_tile -rd source=$< -rd out=$@ \
		-rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
		> $(TILE_LOGS)/6_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(TILE_LOGS)/6_gds.log

doc/images/fic_tile.png: $(TILE_BUILD)/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(TILE_BUILD)/fic_tile.png PICTURE_WIDTH=480 \
		openroad -exit flow/lib/picture.tcl > $(TILE_LOGS)/6_picture.log 2>&1 \
		|| { tail -20 $(TILE_LOGS)/6_picture.log; exit 1; }
	cp $(TILE_BUILD)/fic_tile.png $@

tile-finish: $(TILE_BUILD)/final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-picture: doc/images/fic_tile.png

# abstract and timing views of the routed, extracted tile, one corner a session
TILE_VIEWS = $(TILE_BUILD)/views
tile-views: $(TILE_VIEWS)/fic_tile.lef $(TILE_VIEWS)/fic_tile_ss.lib $(TILE_VIEWS)/fic_tile_tt.lib $(TILE_VIEWS)/fic_tile_ff.lib

$(TILE_VIEWS)/fic_tile.lef: $(TILE_VIEWS)/fic_tile_ss.lib

# The views are timed without a driving cell on the clock port, which would
# be counted into every arc, and without derates, which the top applies to
# the arcs again.
$(TILE_VIEWS)/sdc/func.sdc: $(TILE_SDC_ALL)
	@mkdir -p $(@D)
	for file in $^; do grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $$file > $(@D)/$$(basename $$file); done

$(TILE_VIEWS)/fic_tile_%.lib: $(TILE_BUILD)/final.odb $(TILE_VIEWS)/sdc/func.sdc flow/lib/views.tcl
	$(TILE_SESSION) FLOW_SDC=$(TILE_VIEWS)/sdc/func.sdc VIEW_CORNER=$* \
		$(call layout,flow/lib/views.tcl) > $(TILE_LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(TILE_LOGS)/views_$*.log; exit 1; }

# spare cells of the routed tile; the report reads the database and never rebuilds it
SPARE_TILE_DB      ?= $(TILE_BUILD)/final.odb
SPARE_TILE_REPORTS ?= $(TILE_BUILD)/reports
# the record of a metal-only change, whose spares are then reported as used by it
SPARE_CHANGE ?=
SPARE_TILE_CHANGE  ?= $(SPARE_CHANGE)
.PHONY: spare-report-tile
spare-report-tile:
	@test -f $(SPARE_TILE_DB) || { echo "no tile database at $(SPARE_TILE_DB)"; exit 1; }
	@mkdir -p $(SPARE_TILE_REPORTS)
	$(TILE_SESSION) FLOW_REPORTS=$(SPARE_TILE_REPORTS) SPARE_DB=$(SPARE_TILE_DB) $(if $(SPARE_REACH),SPARE_REACH=$(SPARE_REACH)) \
		SPARE_CHANGE=$(SPARE_TILE_CHANGE) $(call layout,scripts/spare_report.tcl) \
		> $(SPARE_TILE_REPORTS)/spare_report.log 2>&1 || { grep "^FAIL" $(SPARE_TILE_REPORTS)/spare_report.log; \
		tail -3 $(SPARE_TILE_REPORTS)/spare_report.log; exit 1; }
	@sed -n '2{/^Changed by/p}; /^figure/,/^$$/p' $(SPARE_TILE_REPORTS)/spares.rpt
	@tail -1 $(SPARE_TILE_REPORTS)/spares.rpt

# whole sign-off, one at a time on the machine
# TILE_SIGNOFF_FLAGS=--record keeps its figures
TILE_SIGNOFF_FLAGS ?=
tile-signoff: $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.def
	$(signoff_locked) run -j $(SIGNOFF_THREADS) signoff/fic_tile.toml $(TILE_SIGNOFF_FLAGS) --out build/signoff/fic_tile

FORCE:
