# Metal-only change of the routed top, with the eco_metal stage and SIGNOFF_LOCK of flow/eco_metal.mk
ECO_TOP_BASE  ?= $(TOP_BUILD)
ECO_TOP_CASE  ?= tests/eco/fic_top
ECO_TOP_BUILD ?= build/eco_metal/fic_top
ECO_TOP_LOGS   = $(ECO_TOP_BUILD)/logs
ECO_TOP_RTL    = $(addprefix $(ECO_TOP_BUILD)/,$(TOP_RTL))

.PHONY: eco-metal-top eco-metal-top-rtl eco-metal-top-synth eco-metal-top-stage eco-metal-top-signoff

# The GDS is the top's own rule on the changed database, which must not be made again.
eco-metal-top: eco-metal-top-synth eco-metal-top-stage
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO_TOP_BUILD) ECO_TOP_BASE=$(ECO_TOP_BASE) \
		-o $(ECO_TOP_BUILD)/final.odb -o $(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.gds
	@sed -n '1,/^seconds/p' $(ECO_TOP_BUILD)/reports/eco_metal.rpt

eco-metal-top-rtl:   $(ECO_TOP_BUILD)/design.json
eco-metal-top-synth: $(ECO_TOP_BUILD)/synth.v
eco-metal-top-stage: $(ECO_TOP_BUILD)/reports/eco_metal.rpt

# The GDS step runs make again with TOP_BUILD at the change's folder, where the top's own
# synthesis rule would name the same file, so these rules stand only outside it.
ifneq ($(TOP_BUILD),$(ECO_TOP_BUILD))

# patched copy of the RTL
$(ECO_TOP_BUILD)/design.json: $(wildcard rtl/*.v) designs/fic_top.json $(ECO_TOP_CASE)/rtl.patch
	rm -rf $(ECO_TOP_BUILD)/rtl && mkdir -p $(ECO_TOP_BUILD) && cp -r rtl $(ECO_TOP_BUILD)/rtl
	patch -s -d $(ECO_TOP_BUILD) -p1 < $(ECO_TOP_CASE)/rtl.patch
	sed 's#"rtl/#"$(ECO_TOP_BUILD)/rtl/#' designs/fic_top.json > $@

# synthesis, as the top's, with the tile a black box
$(ECO_TOP_BUILD)/synth.v: $(ECO_TOP_BUILD)/design.json $(TOP_SDC_ALL) tools/synth.tcl flow/lib/kit.tcl
	@mkdir -p $(ECO_TOP_LOGS)
	$(call synthesize,fic_top,$(ECO_TOP_BUILD),$(ECO_TOP_RTL) $(ECO_TOP_BUILD)/rtl/fic_tile.v,$(TOP_SDC),,fic_tile) \
		> $(ECO_TOP_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/synth.log; exit 1; }

endif

# The change file names nets by base pins and clock leaves. Their names on this base go
# into a copy, which the stage reads.
$(ECO_TOP_BUILD)/change.eco: $(ECO_TOP_BASE)/final.odb $(ECO_TOP_CASE)/change.eco $(ECO_TOP_CASE)/resolve.tcl
	@mkdir -p $(ECO_TOP_LOGS)
	ECO_START=$< ECO_SOURCE=$(ECO_TOP_CASE)/change.eco ECO_RESOLVED=$@ $(call layout,$(ECO_TOP_CASE)/resolve.tcl) \
		> $(ECO_TOP_LOGS)/resolve.log 2>&1 || { tail -5 $(ECO_TOP_LOGS)/resolve.log; rm -f $@; exit 1; }

# the change on the routed top; a refused change leaves no results
$(ECO_TOP_BUILD)/reports/eco_metal.rpt: $(ECO_TOP_BASE)/final.odb $(ECO_TOP_BUILD)/change.eco $(TOP_COMMON) flow/lib/eco_metal.tcl
	@rm -rf $(ECO_TOP_BUILD)/final.* $(ECO_TOP_BUILD)/spef $@
	@mkdir -p $(ECO_TOP_LOGS)
	$(call eco_metal,$(TOP_SESSION),$<,$(ECO_TOP_BUILD)/change.eco,$(ECO_TOP_BUILD)) \
		> $(ECO_TOP_LOGS)/eco_metal.log 2>&1 || { grep -E "^ECO|Error" $(ECO_TOP_LOGS)/eco_metal.log || tail -20 $(ECO_TOP_LOGS)/eco_metal.log; exit 1; }

# The variant sign-off leaves out the function group, whose locked bench tests the released RTL.
eco-metal-top-signoff: $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/synth.v
	$(signoff_locked) run -j $(SIGNOFF_THREADS) signoff/fic_top_eco.toml --only logic,timing,layout,decks \
		--out build/signoff-eco/fic_top
