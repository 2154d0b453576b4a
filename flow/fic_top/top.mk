# Interconnect region top: synthesis, floorplan, placement, clock tree and checks
# The top of a metal-only release is the base's layout with the change applied
# (flow/eco_metal_top.mk). The base is built in TOP_BASE from its own RTL, and
# TOP_BUILD holds the released top.
TOP_BUILD  ?= build/fic_top
TOP_BASE   ?= build/fic_top_base
TOP_FLOW   := flow/fic_top
TOP_LOGS   := $(TOP_BASE)/logs
TOP_RTL    := rtl/fic_top.v $(filter-out rtl/fic_top.v rtl/fic_tile%,$(wildcard rtl/fic_*.v))
TOP_SDC    := constraints/fic_top/func.sdc
TOP_SDC_ALL = $(wildcard constraints/fic_top/*.sdc)

# The tile is a hard macro. Synthesis reads its RTL only for the ports of the
# black box; layout reads its abstract and timing views.
TOP_TILE_VIEWS ?= build/fic_tile/views
TOP_TILE_FILES  = $(TOP_TILE_VIEWS)/fic_tile.lef $(TOP_TILE_VIEWS)/fic_tile_ss.lib \
                  $(TOP_TILE_VIEWS)/fic_tile_tt.lib $(TOP_TILE_VIEWS)/fic_tile_ff.lib

TOP_COMMON  = flow/lib/session.tcl flow/lib/kit.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC_ALL) $(TOP_TILE_FILES)
top_session = FLOW_LEVEL_DIR=$(TOP_FLOW) FLOW_RESULTS=$(1) FLOW_REPORTS=$(1)/reports \
              FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(THREADS) FLOW_TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_HOOKS=tools/hooks
TOP_SESSION = $(call top_session,$(TOP_BUILD))
BASE_SESSION = $(call top_session,$(TOP_BASE))

.PHONY: top-synth top-floorplan top-bumps top-place1 top-stitch top-place top-cts top-early

top-synth:     $(TOP_BUILD)/synth.v $(TOP_BASE)/synth.v
top-floorplan: $(TOP_BASE)/2_floorplan.odb
top-place1:    $(TOP_BASE)/3_1_place1.odb
top-stitch:    $(TOP_BASE)/3_2_stitch.odb
top-place:     $(TOP_BASE)/3_3_place.odb
top-cts:       $(TOP_BASE)/4_cts.odb

# base RTL
# The base's RTL is the released RTL with the metal-only change taken back out.
TOP_CHANGE      ?= $(TOP_FLOW)/change
TOP_BASE_RTL     = $(addprefix $(TOP_BASE)/,$(TOP_RTL))

$(TOP_BASE)/rtl.sig: FORCE
	@scripts/stage_signature.sh $@ $(TOP_RTL) $(TOP_CHANGE)/rtl.patch

$(TOP_BASE_RTL) &: $(TOP_BASE)/rtl.sig
	rm -rf $(TOP_BASE)/rtl && mkdir -p $(TOP_BASE)/rtl && cp $(TOP_RTL) $(TOP_BASE)/rtl/
	patch -s -R -d $(TOP_BASE) -p1 < $(TOP_CHANGE)/rtl.patch

# synthesis, of the base here and of the released RTL in TOP_BUILD
define top_synthesis
$(1)/synth.sig: $(2) FORCE
	@scripts/stage_signature.sh $$@ $(2) rtl/fic_tile.v $(TOP_SDC_ALL) tools/synth.tcl flow/lib/kit.tcl

$(1)/synth.v: $(1)/synth.sig $(2)
	@mkdir -p $(1)/logs $(1)/reports
	$$(call synthesize,fic_top,$(1),$(2) rtl/fic_tile.v,$(TOP_SDC),,fic_tile) \
		> $(1)/logs/synth.log 2>&1 || { tail -20 $(1)/logs/synth.log; exit 1; }
endef

$(eval $(call top_synthesis,$(TOP_BASE),$(TOP_BASE_RTL)))
$(eval $(call top_synthesis,$(TOP_BUILD),$(TOP_RTL)))

# Each layout stage: its signature over the previous database and its scripts
define top_stage
$(TOP_BASE)/$(1).sig: $(TOP_BASE)/$(2) FORCE
	@scripts/stage_signature.sh $$@ $$< $(TOP_COMMON) $(3)

$(TOP_BASE)/$(1).odb: $(TOP_BASE)/$(1).sig
	@mkdir -p $(TOP_LOGS)
	$(BASE_SESSION) $$(call layout,$(firstword $(3))) > $(TOP_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,synth.v,flow/lib/floorplan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/bumps.tcl flow/lib/scan_swap.tcl))
$(eval $(call top_stage,3_1_place1,2_floorplan.odb,flow/lib/place1.tcl))
$(eval $(call top_stage,3_2_stitch,3_1_place1.odb,flow/lib/scan_stitch.tcl))
$(eval $(call top_stage,3_3_place,3_2_stitch.odb,flow/lib/place.tcl flow/lib/spares.tcl flow/lib/report.tcl))
$(eval $(call top_stage,4_cts,3_3_place.odb,flow/lib/cts.tcl $(TOP_FLOW)/clock.tcl flow/lib/spares.tcl flow/lib/scan_reorder.tcl flow/lib/report.tcl))

# The bump table and the sign-off feed points come with the floorplan
top-bumps: $(TOP_BASE)/2_floorplan.odb

# constraints and taps of the placed top
top-early: $(TOP_BASE)/3_3_place.odb
	signoff run -j $(THREADS) signoff/fic_top.toml --early $(TOP_BASE)/3_3_place.def --out build/signoff-early/fic_top

# Routing: global route with repair, detailed route, the final stage and its reports
.PHONY: top-route top-finish top-reports top-gds top-signoff top-ir top-bumps-check top-picture
top-route:   $(TOP_BASE)/5_2_route.odb
top-finish:  $(TOP_BUILD)/final.odb
top-gds:     $(TOP_BUILD)/final.gds $(TOP_BASE)/final.gds

$(eval $(call top_stage,5_1_grt,4_cts.odb,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/links.tcl flow/lib/prune_buffers.tcl flow/lib/report.tcl tools/hooks/route_settings.tcl tools/hooks/trial.tcl))
$(eval $(call top_stage,5_2_route,5_1_grt.odb,$(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/links.tcl flow/lib/report.tcl))

# ECO on the routed top
.PHONY: top-eco
top-eco: $(TOP_BASE)/5_3_eco.odb
$(eval $(call top_stage,5_3_eco,5_2_route.odb,$(TOP_FLOW)/eco.tcl flow/lib/eco.tcl $(TOP_FLOW)/links.tcl flow/lib/report.tcl tools/hooks/route_settings.tcl))

# The base's final stage takes its last routed database, the ECO's where there is one
TOP_ROUTED ?= 5_3_eco
$(TOP_BASE)/final.sig: $(TOP_BASE)/$(TOP_ROUTED).odb FORCE
	@scripts/stage_signature.sh $@ $< $(TOP_COMMON) $(TOP_FLOW)/finish.tcl ROUTED=$(TOP_ROUTED)

$(TOP_BASE)/final.odb: $(TOP_BASE)/final.sig
	$(BASE_SESSION) FLOW_ROUTED=$(TOP_ROUTED) $(call layout,$(TOP_FLOW)/finish.tcl) > $(TOP_LOGS)/final.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/final.log; exit 1; }

$(TOP_BASE)/final.def $(TOP_BASE)/final.v: $(TOP_BASE)/final.odb

# The base must be the released base byte for byte, or the change would be
# made on another layout.
TOP_BASE_MD5 ?= $(TOP_CHANGE)/base.md5
$(TOP_BASE)/final.checked: $(TOP_BASE)/final.def $(TOP_BASE_MD5)
	@cd $(TOP_BASE) && md5sum --quiet -c $(abspath $(TOP_BASE_MD5)) \
		|| { echo "$(TOP_BASE)/final.def is not the base that $(TOP_BASE_MD5) names"; exit 1; }
	@echo "base $(TOP_BASE)/final.def matches $(TOP_BASE_MD5)" | tee $@

# extraction and reports at the slow, typical and fast corners
TOP_CORNERS = ss tt ff
top-reports: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/final_$(corner).spef)

$(TOP_BUILD)/final_%.spef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/report_routed.tcl $(TOP_FLOW)/balance.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_SESSION) REPORT_CORNER=$* $(call layout,$(TOP_FLOW)/report_routed.tcl) > $(TOP_BUILD)/logs/report_$*.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/report_$*.log; exit 1; }
	@grep -A12 "^corner" $(TOP_BUILD)/reports/final_$*.balance.rpt

# GDS: the routed DEF with the layouts of the cells and of the tile merged in. The tile's files are
# inputs here, never targets, so that the top does not start the tile's flow.
TOP_TILE_GDS ?= build/fic_tile/final.gds

$(TOP_BUILD)/final.gds $(TOP_BASE)/final.gds: %/final.gds: %/final.def %/final.odb flow/lib/gds_merge.py
	@test -f $(TOP_TILE_GDS) || { echo "no tile GDS at $(TOP_TILE_GDS): build the tile first"; exit 1; }
	@mkdir -p $*/logs
	klayout -zz -r flow/lib/gds_merge.py -rd design=fic_top -rd source=$< -rd out=$@ \
		-rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(TOP_TILE_VIEWS)/fic_tile.lef" \
		-rd cells="$(KIT_GDS)" -rd block=fic_tile -rd block_gds=$(TOP_TILE_GDS) \
		> $*/logs/gds.log 2>&1 || { tail -20 $*/logs/gds.log; exit 1; }
	@tail -1 $*/logs/gds.log

# the whole sign-off of the top, after the tile's; TOP_SIGNOFF_FLAGS=--record keeps its figures
TOP_SIGNOFF_FLAGS ?=
# The top's sign-off reads the released RTL's synthesis and the base's final DEF beside the layout.
top-signoff: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v $(TOP_BASE)/final.checked top-bumps-check
	$(signoff_locked) run -j $(SIGNOFF_THREADS) signoff/fic_top.toml $(TOP_SIGNOFF_FLAGS) --out build/signoff/fic_top

# spare cells of the routed top
SPARE_TOP_DB      ?= $(TOP_BUILD)/final.odb
SPARE_TOP_REPORTS ?= $(TOP_BUILD)/reports
# the record of a metal-only change, whose spares are then reported as used by it
SPARE_CHANGE ?=
SPARE_TOP_CHANGE  ?= $(if $(SPARE_CHANGE),$(SPARE_CHANGE),$(TOP_BUILD)/reports/eco_metal.rpt)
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
		$(call layout,flow/lib/views.tcl) > $(TOP_BUILD)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/views_$*.log; exit 1; }

# static drop from the bumps at the peak workload, an estimate ahead of sign-off
top-ir: $(TOP_BUILD)/final_tt.spef flow/fic_top/power_grid.tcl flow/fic_top/bumps.tcl
	$(TOP_SESSION) $(call layout,$(TOP_FLOW)/power_grid.tcl) > $(TOP_BUILD)/logs/power_grid.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/power_grid.log; exit 1; }
	@cat $(TOP_BUILD)/reports/final_ir.rpt

# The sign-off configuration keeps a copy of the bump map's feed points
top-bumps-check: $(TOP_BASE)/2_floorplan.odb
	@grep '^sources\.' $(TOP_BASE)/bumps.toml > $(TOP_BASE)/bumps.sources
	@grep '^sources\.' signoff/fic_top.toml | diff -q - $(TOP_BASE)/bumps.sources > /dev/null \
		|| { echo "signoff/fic_top.toml: [power] sources differ from $(TOP_BASE)/bumps.toml"; exit 1; }
	@echo "bump feed points match the floorplan's bump map"

# layout picture for the documents
top-picture: doc/images/fic_top.png

doc/images/fic_top.png: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb flow/lib/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_BLOCK_LEFS=$(TOP_TILE_VIEWS)/fic_tile.lef \
		PICTURE_FILE=$(TOP_BUILD)/fic_top.png PICTURE_WIDTH=560 \
		openroad -exit flow/lib/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	cp $(TOP_BUILD)/fic_top.png $@
