# Interconnect region top: synthesis, floorplan, placement, clock tree and checks
TOP_BUILD  ?= build/fic_top
TOP_FLOW   := flow/fic_top
TOP_LOGS   := $(TOP_BUILD)/logs
TOP_RTL    := rtl/fic_top.v $(filter-out rtl/fic_top.v rtl/fic_tile%,$(wildcard rtl/fic_*.v))
TOP_SDC    := constraints/fic_top/func.sdc
TOP_SDC_ALL = $(wildcard constraints/fic_top/*.sdc)

# The tile is a hard macro. Synthesis reads its RTL only for the ports of the
# black box; layout reads its abstract and timing views.
TOP_TILE_VIEWS ?= build/fic_tile/views
TOP_TILE_FILES  = $(TOP_TILE_VIEWS)/fic_tile.lef $(TOP_TILE_VIEWS)/fic_tile_ss.lib \
                  $(TOP_TILE_VIEWS)/fic_tile_tt.lib $(TOP_TILE_VIEWS)/fic_tile_ff.lib

TOP_COMMON  = flow/lib/session.tcl flow/lib/kit.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC_ALL) $(TOP_TILE_FILES)
TOP_SESSION = FLOW_LEVEL_DIR=$(TOP_FLOW) FLOW_RESULTS=$(TOP_BUILD) FLOW_REPORTS=$(TOP_BUILD)/reports \
              FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(THREADS) FLOW_TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_HOOKS=tools/hooks

.PHONY: top-synth top-floorplan top-bumps top-place1 top-stitch top-place top-cts top-early

top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place1:    $(TOP_BUILD)/3_1_place1.odb
top-stitch:    $(TOP_BUILD)/3_2_stitch.odb
top-place:     $(TOP_BUILD)/3_3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb

# synthesis
$(TOP_BUILD)/synth.sig: FORCE
	@scripts/stage_signature.sh $@ $(TOP_RTL) rtl/fic_tile.v $(TOP_SDC_ALL) tools/synth.tcl flow/lib/kit.tcl

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sig
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	$(call synthesize,fic_top,$(TOP_BUILD),$(TOP_RTL) rtl/fic_tile.v,$(TOP_SDC),,fic_tile) \
		> $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }

# Each layout stage: its signature over the previous database and its scripts
define top_stage
$(TOP_BUILD)/$(1).sig: $(TOP_BUILD)/$(2) FORCE
	@scripts/stage_signature.sh $$@ $$< $(TOP_COMMON) $(3)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sig
	@mkdir -p $(TOP_LOGS)
	$(TOP_SESSION) $$(call layout,$(firstword $(3))) > $(TOP_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,synth.v,flow/lib/floorplan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/bumps.tcl flow/lib/scan_swap.tcl))
$(eval $(call top_stage,3_1_place1,2_floorplan.odb,flow/lib/place1.tcl))
$(eval $(call top_stage,3_2_stitch,3_1_place1.odb,flow/lib/scan_stitch.tcl))
$(eval $(call top_stage,3_3_place,3_2_stitch.odb,flow/lib/place.tcl flow/lib/spares.tcl flow/lib/report.tcl))
$(eval $(call top_stage,4_cts,3_3_place.odb,flow/lib/cts.tcl $(TOP_FLOW)/clock.tcl flow/lib/spares.tcl flow/lib/scan_reorder.tcl flow/lib/report.tcl))

# The bump table and the sign-off feed points come with the floorplan
top-bumps: $(TOP_BUILD)/2_floorplan.odb

# constraints and taps of the placed top
top-early: $(TOP_BUILD)/3_3_place.odb
	signoff run -j $(THREADS) signoff/fic_top.toml --early $(TOP_BUILD)/3_3_place.def --out build/signoff-early/fic_top

# Routing: global route with repair, detailed route, the final stage and its reports
.PHONY: top-route top-finish top-reports top-gds top-signoff top-ir top-bumps-check top-picture
top-route:   $(TOP_BUILD)/5_2_route.odb
top-finish:  $(TOP_BUILD)/final.odb
top-gds:     $(TOP_BUILD)/final.gds

$(eval $(call top_stage,5_1_grt,4_cts.odb,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/links.tcl flow/lib/prune_buffers.tcl flow/lib/report.tcl tools/hooks/route_settings.tcl tools/hooks/trial.tcl))
$(eval $(call top_stage,5_2_route,5_1_grt.odb,$(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/links.tcl flow/lib/report.tcl))

# ECO on the routed top
.PHONY: top-eco
top-eco: $(TOP_BUILD)/5_3_eco.odb
$(eval $(call top_stage,5_3_eco,5_2_route.odb,$(TOP_FLOW)/eco.tcl flow/lib/eco.tcl $(TOP_FLOW)/links.tcl flow/lib/report.tcl tools/hooks/route_settings.tcl))

# The final stage takes the last routed database, the ECO's where there is one
TOP_ROUTED ?= 5_3_eco
$(TOP_BUILD)/final.sig: $(TOP_BUILD)/$(TOP_ROUTED).odb FORCE
	@scripts/stage_signature.sh $@ $< $(TOP_COMMON) $(TOP_FLOW)/finish.tcl ROUTED=$(TOP_ROUTED)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sig
	$(TOP_SESSION) FLOW_ROUTED=$(TOP_ROUTED) $(call layout,$(TOP_FLOW)/finish.tcl) > $(TOP_LOGS)/final.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/final.log; exit 1; }

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

# extraction and reports at the slow, typical and fast corners
TOP_CORNERS = ss tt ff
top-reports: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/final_$(corner).spef)

$(TOP_BUILD)/final_%.spef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/report_routed.tcl $(TOP_FLOW)/balance.tcl
	@mkdir -p $(TOP_LOGS)
	$(TOP_SESSION) REPORT_CORNER=$* $(call layout,$(TOP_FLOW)/report_routed.tcl) > $(TOP_LOGS)/report_$*.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/report_$*.log; exit 1; }
	@grep -A12 "^corner" $(TOP_BUILD)/reports/final_$*.balance.rpt

# GDS: the routed DEF with the layouts of the cells and of the tile merged in. The tile's files are
# inputs here, never targets, so that the top does not start the tile's flow.
TOP_TILE_GDS ?= build/fic_tile/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb flow/lib/gds_merge.py
	@test -f $(TOP_TILE_GDS) || { echo "no tile GDS at $(TOP_TILE_GDS): build the tile first"; exit 1; }
	klayout -zz -r flow/lib/gds_merge.py -rd design=fic_top -rd source=$< -rd out=$@ \
		-rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(TOP_TILE_VIEWS)/fic_tile.lef" \
		-rd cells="$(KIT_GDS)" -rd block=fic_tile -rd block_gds=$(TOP_TILE_GDS) \
		> $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@tail -1 $(TOP_LOGS)/gds.log

# the whole sign-off of the top, after the tile's; TOP_SIGNOFF_FLAGS=--record keeps its figures
TOP_SIGNOFF_FLAGS ?=
top-signoff: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v top-bumps-check
	$(signoff_locked) run -j $(SIGNOFF_THREADS) signoff/fic_top.toml $(TOP_SIGNOFF_FLAGS) --out build/signoff/fic_top

# spare cells of the routed top
SPARE_TOP_DB      ?= $(TOP_BUILD)/final.odb
SPARE_TOP_REPORTS ?= $(TOP_BUILD)/reports
# the record of a metal-only change, whose spares are then reported as used by it
SPARE_CHANGE ?=
SPARE_TOP_CHANGE  ?= $(SPARE_CHANGE)
.PHONY: spare-report-top
spare-report-top:
	@test -f $(SPARE_TOP_DB) || { echo "no top database at $(SPARE_TOP_DB)"; exit 1; }
	@mkdir -p $(SPARE_TOP_REPORTS)
	$(TOP_SESSION) FLOW_REPORTS=$(SPARE_TOP_REPORTS) SPARE_DB=$(SPARE_TOP_DB) $(if $(SPARE_REACH),SPARE_REACH=$(SPARE_REACH)) \
		SPARE_CHANGE=$(SPARE_TOP_CHANGE) $(call layout,scripts/spare_report.tcl) \
		> $(SPARE_TOP_REPORTS)/spare_report.log 2>&1 || { grep "^FAIL" $(SPARE_TOP_REPORTS)/spare_report.log; \
		tail -3 $(SPARE_TOP_REPORTS)/spare_report.log; exit 1; }
	@sed -n '2{/^Changed by/p}; /^figure/,/^$$/p' $(SPARE_TOP_REPORTS)/spares.rpt
	@tail -1 $(SPARE_TOP_REPORTS)/spares.rpt

# hand-off views of the routed top, one corner a session, timed as the
# tile's are, without a driving cell on the clock ports and without derates
TOP_VIEWS = $(TOP_BUILD)/views
.PHONY: top-views
top-views: $(TOP_VIEWS)/fic_top.lef $(TOP_VIEWS)/fic_top_ss.lib $(TOP_VIEWS)/fic_top_tt.lib $(TOP_VIEWS)/fic_top_ff.lib

$(TOP_VIEWS)/fic_top.lef: $(TOP_VIEWS)/fic_top_ss.lib

$(TOP_VIEWS)/sdc/func.sdc: $(TOP_SDC_ALL)
	@mkdir -p $(@D)
	for file in $^; do grep -v -e '^ *set_driving_cell' -e '^ *set_timing_derate' $$file > $(@D)/$$(basename $$file); done

$(TOP_VIEWS)/fic_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_%.spef $(TOP_VIEWS)/sdc/func.sdc flow/lib/views.tcl
	$(TOP_SESSION) FLOW_SDC=$(TOP_VIEWS)/sdc/func.sdc VIEW_CORNER=$* VIEW_SPEF=$(TOP_BUILD)/final_$*.spef \
		$(call layout,flow/lib/views.tcl) > $(TOP_LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/views_$*.log; exit 1; }

# static drop from the bumps at the peak workload, an estimate ahead of sign-off
top-ir: $(TOP_BUILD)/final_tt.spef flow/fic_top/power_grid.tcl flow/fic_top/bumps.tcl
	$(TOP_SESSION) $(call layout,$(TOP_FLOW)/power_grid.tcl) > $(TOP_LOGS)/power_grid.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/power_grid.log; exit 1; }
	@cat $(TOP_BUILD)/reports/final_ir.rpt

# The sign-off configuration keeps a copy of the bump map's feed points
top-bumps-check: $(TOP_BUILD)/2_floorplan.odb
	@grep '^sources\.' $(TOP_BUILD)/bumps.toml > $(TOP_BUILD)/bumps.sources
	@grep '^sources\.' signoff/fic_top.toml | diff -q - $(TOP_BUILD)/bumps.sources > /dev/null \
		|| { echo "signoff/fic_top.toml: [power] sources differ from $(TOP_BUILD)/bumps.toml"; exit 1; }
	@echo "bump feed points match the floorplan's bump map"

# layout picture for the documents
top-picture: doc/images/fic_top.png

doc/images/fic_top.png: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb flow/lib/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_BLOCK_LEFS=$(TOP_TILE_VIEWS)/fic_tile.lef \
		PICTURE_FILE=$(TOP_BUILD)/fic_top.png PICTURE_WIDTH=560 \
		openroad -exit flow/lib/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	cp $(TOP_BUILD)/fic_top.png $@
