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
              FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(THREADS) FLOW_TILE_VIEWS=$(TOP_TILE_VIEWS)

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
$(eval $(call top_stage,3_2_stitch,3_1_place1.odb,$(TOP_FLOW)/scan_stitch.tcl))
$(eval $(call top_stage,3_3_place,3_2_stitch.odb,flow/lib/place.tcl flow/lib/report.tcl))
$(eval $(call top_stage,4_cts,3_3_place.odb,flow/lib/cts.tcl $(TOP_FLOW)/clock.tcl flow/lib/report.tcl))

# The bump table and the sign-off feed points come with the floorplan
top-bumps: $(TOP_BUILD)/2_floorplan.odb

# constraints and taps of the placed top
top-early: $(TOP_BUILD)/3_3_place.odb
	signoff run -j $(THREADS) signoff/fic_top.toml --early $(TOP_BUILD)/3_3_place.def --out build/signoff-early/fic_top
