# Scan shift and four-state reset checks
include tools/checks.mk

TILE_BUILD   ?= build/fic_tile
CHECKS_BUILD ?= build/checks
WORD_TRACKS  ?= 5
CHECK_SEED   ?= 1
CHECK_TIMEOUT ?= 1800

TILE_RTL ?= rtl/fic_tile.v $(filter-out rtl/fic_tile.v,$(wildcard rtl/fic_tile_*.v)) \
            rtl/fic_clock_gate.v rtl/fic_reset_sync.v

TILE_SCAN_STAGE    ?= 3_3_place
TILE_SCAN_NETLIST  ?= $(TILE_BUILD)/$(TILE_SCAN_STAGE).v
TILE_SCAN_REPORT   ?= $(TILE_BUILD)/reports/scan_chains.rpt
TILE_RESET_NETLIST ?= $(TILE_BUILD)/synth.v
TILE_SCAN_WORK     ?= $(CHECKS_BUILD)/scan_tile
TILE_RESET_WORK    ?= $(CHECKS_BUILD)/reset_x_tile

.PHONY: check-scan-tile check-scan-tile-bad check-reset-x-tile check-reset-x-tile-bad \
        check-reset-x-tile-rtl check-reset-x-tile-netlist

# Cell models
# The kit's models are RVT and typical. The netlists use LVT and SLVT cells
# of the same function, so each model is copied under all three suffixes.
KIT_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CHECKS_BUILD)/cells/models.f

$(CELL_MODELS):
	@test -d "$(KIT_MODELS)" || { echo "no cell models in '$(KIT_MODELS)'"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	for flavour in R L SL; do \
		for model in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${flavour}_$$(basename $$model); \
		done; \
	done
	ls $(@D)/*.v > $@

# Scan shift
# $(1) work folder, $(2) netlist files, $(3) top, $(4) chains, $(5) chain report,
# $(6) clock and reset options of the tracer
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@python3 scripts/scan_shift.py --netlist $(2) --cells $$(cat $(CELL_MODELS)) --top $(3) --chains $(4) \
		--report $(5) $(6) --tables $(1) > $(1)/chains.txt; \
		status=$$?; cat $(1)/chains.txt; exit $$status
	@{ cat $(CELL_MODELS); for file in $(2) scripts/scan_shift.sv; do echo $$file; done; } > $(1)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_check,$(1)/files.f,scan_shift_tb,$(CHECK_SEED),$(1)) \
		> $(1)/simulation.log 2>&1; \
		status=$$?; grep -E "^chain |SCAN SHIFT" $(1)/simulation.log; \
		if [ $$status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" $(1)/simulation.log; then \
			tail -5 $(1)/simulation.log; echo "scan shift failed (exit $$status), see $(1)/simulation.log"; exit 1; \
		fi
endef

check-scan-tile: $(CELL_MODELS) $(TILE_BUILD)/$(TILE_SCAN_STAGE).odb
	$(call scan_shift,$(TILE_SCAN_WORK),$(TILE_SCAN_NETLIST),fic_tile,4,$(TILE_SCAN_REPORT),--clock fab_clk --reset fab_rst_n)

# Four-state reset check
# $(1) work folder, $(2) design files, $(3) bench top, $(4) bench parameters
define reset_xcheck
	@rm -rf $(1) && mkdir -p $(1)
	@{ cat $(CELL_MODELS); for file in $(2) scripts/reset_xcheck.sv; do echo $$file; done; } > $(1)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_check,$(1)/files.f,$(3),$(CHECK_SEED),$(1),$(4)) \
		> $(1)/simulation.log 2>&1; \
		status=$$?; grep "RESET X" $(1)/simulation.log; \
		if [ $$status -ne 0 ] || ! grep -q "^RESET X CHECK PASS" $(1)/simulation.log; then \
			tail -5 $(1)/simulation.log; echo "reset check failed (exit $$status), see $(1)/simulation.log"; exit 1; \
		fi
endef

check-reset-x-tile: check-reset-x-tile-rtl check-reset-x-tile-netlist

check-reset-x-tile-rtl: $(CELL_MODELS)
	$(call reset_xcheck,$(TILE_RESET_WORK)/rtl,$(TILE_RTL),reset_xcheck_tile,WORD_TRACKS=$(WORD_TRACKS))

check-reset-x-tile-netlist: $(CELL_MODELS) $(TILE_BUILD)/synth.v
	$(call reset_xcheck,$(TILE_RESET_WORK)/netlist,$(TILE_RESET_NETLIST),reset_xcheck_tile,WORD_TRACKS=$(WORD_TRACKS))

# Seen to fail
# Each bad netlist is made from the good one. The check must fail on it, and
# for the fault put in, not for some other reason.
# $(1) check target and its settings, $(2) log, $(3) expected failure text
define expect_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(2) 2>&1; then \
		cat $(2); echo "the check passed a bad netlist"; exit 1; \
	fi
	@grep -E "CHAIN ERROR|SHIFT ERROR|X ERROR|FAIL" $(2) | head -12
	@grep -qF -- "$(3)" $(2) || { echo "the check failed, but not with '$(3)'"; exit 1; }
	@echo "refused as expected: $(3)"
endef

BAD_TILE = $(CHECKS_BUILD)/bad_tile
break_netlist = python3 tests/cases/break_netlist.py $(1) --cells $$(cat $(CELL_MODELS)) --top fic_tile

check-scan-tile-bad: $(CELL_MODELS) $(TILE_BUILD)/$(TILE_SCAN_STAGE).odb
	@rm -rf $(BAD_TILE)/scan && mkdir -p $(BAD_TILE)/scan
	$(call break_netlist,cut-chain) --chain 2 --netlist $(TILE_SCAN_NETLIST) --output $(BAD_TILE)/scan/cut_chain.v
	$(call expect_failure,check-scan-tile TILE_SCAN_NETLIST=$(BAD_TILE)/scan/cut_chain.v \
		TILE_SCAN_WORK=$(BAD_TILE)/scan/cut_chain,$(BAD_TILE)/scan/cut_chain.log,chain 2 is cut)
	$(call break_netlist,open-scan-enable) --chain 1 --netlist $(TILE_SCAN_NETLIST) --output $(BAD_TILE)/scan/open_enable.v
	$(call expect_failure,check-scan-tile TILE_SCAN_NETLIST=$(BAD_TILE)/scan/open_enable.v \
		TILE_SCAN_WORK=$(BAD_TILE)/scan/open_enable,$(BAD_TILE)/scan/open_enable.log,SCAN SHIFT FAIL)

check-reset-x-tile-bad: $(CELL_MODELS) $(TILE_BUILD)/synth.v
	@rm -rf $(BAD_TILE)/reset && mkdir -p $(BAD_TILE)/reset
	$(call break_netlist,drop-reset) --port "n_ctl_out[0]" --netlist $(TILE_RESET_NETLIST) \
		--output $(BAD_TILE)/reset/no_reset.v
	$(call expect_failure,check-reset-x-tile-netlist TILE_RESET_NETLIST=$(BAD_TILE)/reset/no_reset.v \
		TILE_RESET_WORK=$(BAD_TILE)/reset,$(BAD_TILE)/reset/no_reset.log,RESET X ERROR: n_ctl_out[0] is unknown)

# Region
# The top's netlists instantiate the tile, whose netlist is read beside them.
# Its own chain report lists only its chains, scan_in[39:32].
TOP_BUILD ?= build/fic_top
# the whole RTL, the tile's included (the top's synthesis list leaves it out)
TOP_CHECK_RTL ?= $(wildcard rtl/*.v)

TOP_SCAN_STAGE     ?= final
TOP_SCAN_NETLIST   ?= $(TOP_BUILD)/$(TOP_SCAN_STAGE).v
TOP_TILE_NETLIST   ?= $(TILE_SCAN_NETLIST)
TOP_SCAN_REPORT    ?= $(TOP_BUILD)/reports/scan_chains.rpt
TOP_RESET_NETLIST  ?= $(TOP_BUILD)/synth.v
TOP_RESET_TILE     ?= $(TILE_RESET_NETLIST)
TOP_SCAN_WORK      ?= $(CHECKS_BUILD)/scan_top
TOP_RESET_WORK     ?= $(CHECKS_BUILD)/reset_x_top
TOP_SCAN_CHAINS    ?= 40
TOP_OWN_CHAINS     ?= 32-39
TOP_SCAN_PORTS      = --clock fab_clk --clock bus_clk --clock reg_clk --reset fab_rst_n --reset bus_rst_n --reset reg_rst_n

.PHONY: check-scan-top check-scan-top-bad check-reset-x-top check-reset-x-top-bad \
        check-reset-x-top-rtl check-reset-x-top-netlist

check-scan-top: $(CELL_MODELS) $(TOP_BUILD)/$(TOP_SCAN_STAGE).odb $(TILE_BUILD)/$(TILE_SCAN_STAGE).odb
	$(call scan_shift,$(TOP_SCAN_WORK),$(TOP_TILE_NETLIST) $(TOP_SCAN_NETLIST),fic_top,$(TOP_SCAN_CHAINS),$(TOP_SCAN_REPORT) --report-chains $(TOP_OWN_CHAINS),$(TOP_SCAN_PORTS))

check-reset-x-top: check-reset-x-top-rtl check-reset-x-top-netlist

check-reset-x-top-rtl: $(CELL_MODELS)
	$(call reset_xcheck,$(TOP_RESET_WORK)/rtl,$(TOP_CHECK_RTL),reset_xcheck_top)

check-reset-x-top-netlist: $(CELL_MODELS) $(TOP_BUILD)/synth.v $(TILE_BUILD)/synth.v
	$(call reset_xcheck,$(TOP_RESET_WORK)/netlist,$(TOP_RESET_TILE) $(TOP_RESET_NETLIST),reset_xcheck_top)

BAD_TOP = $(CHECKS_BUILD)/bad_top
TOP_FIRST_CHAIN = $(firstword $(subst -, ,$(TOP_OWN_CHAINS)))
break_top = python3 tests/cases/break_netlist.py $(1) --cells $$(cat $(CELL_MODELS)) --top fic_top

# A clamp held enabled in test mode must corrupt the tile chain behind it,
# and a cut in a chain of the top's own must be found.
check-scan-top-bad: $(CELL_MODELS) $(TOP_BUILD)/$(TOP_SCAN_STAGE).odb $(TILE_BUILD)/$(TILE_SCAN_STAGE).odb
	@rm -rf $(BAD_TOP)/scan && mkdir -p $(BAD_TOP)/scan
	$(call break_top,close-clamp) --chain 0 --netlist $(TOP_SCAN_NETLIST) --partitions $(TOP_TILE_NETLIST) \
		--output $(BAD_TOP)/scan/closed_clamp.v
	$(call expect_failure,check-scan-top TOP_SCAN_NETLIST=$(BAD_TOP)/scan/closed_clamp.v \
		TOP_SCAN_WORK=$(BAD_TOP)/scan/closed_clamp,$(BAD_TOP)/scan/closed_clamp.log,SCAN SHIFT ERROR: first load: scan_out[0])
	$(call break_top,cut-chain) --chain $(TOP_FIRST_CHAIN) --netlist $(TOP_SCAN_NETLIST) --partitions $(TOP_TILE_NETLIST) \
		--output $(BAD_TOP)/scan/cut_chain.v
	$(call expect_failure,check-scan-top TOP_SCAN_NETLIST=$(BAD_TOP)/scan/cut_chain.v \
		TOP_SCAN_WORK=$(BAD_TOP)/scan/cut_chain,$(BAD_TOP)/scan/cut_chain.log,chain $(TOP_FIRST_CHAIN) is cut)

# Until the top's netlist exists, the bad input is the RTL with the second bus
# stage turned into a register that folds in its own value and has no reset.
check-reset-x-top-bad: $(CELL_MODELS)
	@rm -rf $(BAD_TOP)/reset && mkdir -p $(BAD_TOP)/reset
	sed -e '/stage_2 <= {WIDTH{1.b0}};/d' -e 's/stage_2 <= stage_1;/stage_2 <= stage_2 ^ stage_1;/' \
		rtl/fic_bus_pipe.v > $(BAD_TOP)/reset/fic_bus_pipe.v
	@! cmp -s rtl/fic_bus_pipe.v $(BAD_TOP)/reset/fic_bus_pipe.v || { echo "the bus stage was not changed"; exit 1; }
	$(call expect_failure,check-reset-x-top-rtl TOP_CHECK_RTL="$(filter-out rtl/fic_bus_pipe.v,$(TOP_CHECK_RTL)) \
		$(BAD_TOP)/reset/fic_bus_pipe.v" TOP_RESET_WORK=$(BAD_TOP)/reset,$(BAD_TOP)/reset/no_reset.log,RESET X ERROR: bus_out)

# Spare cells
# The report must refuse a copy of the routed tile with a group taken out, a group short of a
# kind and an open spare input, and the good tile held to a reach it cannot meet. A copy whose
# group g03 a change has used must be refused without its change record, with a record that
# leaves out a rewired spare and with one that names a spare it does not hold, and pass with
# the right record.
SPARE_BAD ?= $(CHECKS_BUILD)/bad_spares
SPARE_USED = $(SPARE_BAD)/used

.PHONY: spare-report-bad
spare-report-bad:
	@test -f $(TILE_BUILD)/final.odb || { echo "no routed tile at $(TILE_BUILD)/final.odb"; exit 1; }
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)/broken $(SPARE_BAD)/reach
	SPARE_DB=$(TILE_BUILD)/final.odb SPARE_BAD_DB=$(SPARE_BAD)/broken/final.odb \
		$(call layout,tests/cases/break_spares.tcl) > $(SPARE_BAD)/break.log 2>&1 \
		|| { tail -20 $(SPARE_BAD)/break.log; exit 1; }
	$(call expect_faults,spare-report-tile SPARE_TILE_DB=$(SPARE_BAD)/broken/final.odb \
		SPARE_TILE_REPORTS=$(SPARE_BAD)/broken,$(SPARE_BAD)/broken.log, \
		group g05 is incomplete; it lacks spare_g02_xor2; \
		spare_g07_nand2_1/B is not tied)
	$(call expect_faults,spare-report-tile SPARE_REACH=5 SPARE_TILE_REPORTS=$(SPARE_BAD)/reach,$(SPARE_BAD)/reach.log, \
		over the limit of 5.0 um)
	@mkdir -p $(SPARE_USED)
	SPARE_DB=$(TILE_BUILD)/final.odb SPARE_USED_DB=$(SPARE_USED)/final.odb \
		$(call layout,tests/cases/break_spares.tcl) > $(SPARE_USED)/change.log 2>&1 \
		|| { tail -20 $(SPARE_USED)/change.log; exit 1; }
	$(call expect_faults,spare-report-tile SPARE_TILE_DB=$(SPARE_USED)/final.odb SPARE_TILE_CHANGE= \
		SPARE_TILE_REPORTS=$(SPARE_USED)/no_record,$(SPARE_USED)/no_record.log, \
		spare_g03_inv_0/A is not tied; spare_g03_nand2_0/A is not tied; \
		group g03 is incomplete; it lacks spare_g03_dff)
	$(call expect_faults,spare-report-tile SPARE_TILE_DB=$(SPARE_USED)/final.odb \
		SPARE_TILE_CHANGE=$(SPARE_USED)/partial.rpt SPARE_TILE_REPORTS=$(SPARE_USED)/partial,$(SPARE_USED)/partial.log, \
		spare_g03_nand2_0/A is not tied)
	$(call expect_faults,spare-report-tile SPARE_TILE_DB=$(SPARE_USED)/final.odb \
		SPARE_TILE_CHANGE=$(SPARE_USED)/stray.rpt SPARE_TILE_REPORTS=$(SPARE_USED)/stray,$(SPARE_USED)/stray.log, \
		change record names spare spare_g04_dff as eco_other_reg; which is not in $(SPARE_USED)/final.odb)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare-report-tile SPARE_TILE_DB=$(SPARE_USED)/final.odb \
		SPARE_TILE_CHANGE=$(SPARE_USED)/change.rpt SPARE_TILE_REPORTS=$(SPARE_USED)/record > $(SPARE_USED)/record.log 2>&1 \
		|| { cat $(SPARE_USED)/record.log; echo "the report refused a used group with its change record"; exit 1; }
	@grep -E "^g03 .* incomplete \(used by change\)$$" $(SPARE_USED)/record/spares.rpt \
		&& grep -E "^spares_(used|rewired) " $(SPARE_USED)/record/spares.rpt \
		&& grep -E "^(used|rewired) by change" $(SPARE_USED)/record/spares.rpt \
		|| { echo "the report with the change record does not give group g03 as used by the change"; exit 1; }
