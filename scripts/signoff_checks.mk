# Own checks on the final netlists: flat timing, isolation, power-off
# simulation and the targets that sign-off does not measure
OWN_BUILD ?= build/own_checks

# Inputs
# The routed final files are the default once a level has them. Until then
# the checks read the clock-tree stage, with parasitics estimated from its
# placement. The checks only read the levels' databases and never rebuild
# them, so a missing file fails the check.
OWN_TILE_STAGE   ?= $(if $(wildcard $(TILE_BUILD)/final.v),final,4_cts)
OWN_TOP_STAGE    ?= $(if $(wildcard $(TOP_BUILD)/final.v),final,4_cts)
OWN_TILE_NETLIST ?= $(TILE_BUILD)/$(OWN_TILE_STAGE).v
OWN_TOP_NETLIST  ?= $(TOP_BUILD)/$(OWN_TOP_STAGE).v
OWN_TILE_DB      ?= $(TILE_BUILD)/$(OWN_TILE_STAGE).odb
OWN_TOP_DB       ?= $(TOP_BUILD)/$(OWN_TOP_STAGE).odb
OWN_TILE_VIEWS   ?= $(TILE_BUILD)/views
OWN_PARASITICS   ?= $(OWN_BUILD)/parasitics
OWN_TILE_SPEF    ?= $(OWN_PARASITICS)/fic_tile_$(OWN_TILE_STAGE).spef
OWN_TOP_SPEF     ?= $(OWN_PARASITICS)/fic_top_$(OWN_TOP_STAGE).spef

# The tile's extraction writes one SPEF for every corner, the top's one a corner.
ifeq ($(OWN_TILE_STAGE),final)
OWN_TILE_SPEF_SS ?= $(TILE_BUILD)/spef/fic_tile.spef
OWN_TILE_SPEF_FF ?= $(TILE_BUILD)/spef/fic_tile.spef
else
OWN_TILE_SPEF_SS ?= $(OWN_TILE_SPEF)
OWN_TILE_SPEF_FF ?= $(OWN_TILE_SPEF)
endif
ifeq ($(OWN_TOP_STAGE),final)
OWN_TOP_SPEF_SS ?= $(TOP_BUILD)/final_ss.spef
OWN_TOP_SPEF_FF ?= $(TOP_BUILD)/final_ff.spef
else
OWN_TOP_SPEF_SS ?= $(OWN_TOP_SPEF)
OWN_TOP_SPEF_FF ?= $(OWN_TOP_SPEF)
endif
OWN_RUN           = fic_tile $(OWN_TILE_STAGE) and fic_top $(OWN_TOP_STAGE)

# The bad inputs of isolation and power-off are made from the synthesized
# top, whose clamps are as the RTL has them.
OWN_BAD_BASE ?= $(TOP_BUILD)/synth.v
OWN_BAD      ?= $(OWN_BUILD)/bad

.PHONY: flat-timing flat-timing-bad check-isolation check-isolation-bad check-power-off check-power-off-bad \
        check-targets-tile check-targets-top check-targets-bad

# A bad input must fail its check with each of the texts given. The texts
# may run over several lines, so each is trimmed.
# $(1) check target and its settings, $(2) log, $(3) expected texts, separated by semicolons
define expect_faults
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) > $(2) 2>&1; then \
		cat $(2); echo "the check passed a bad input"; exit 1; \
	fi
	@set -f; missing=0; texts="$(3)"; IFS=';'; for text in $$texts; do \
		text=$$(echo "$$text" | sed 's/^[[:space:]]*//; s/[[:space:]]*$$//'); \
		if grep -qF -- "$$text" $(2); then echo "refused as expected: $$text"; \
		else echo "the check failed, but not with '$$text', see $(2)"; missing=1; fi; \
	done; exit $$missing
endef

# Parasitics estimated from a level's placed database, made again when the
# database is newer
# $(1) database, $(2) SPEF, $(3) Liberty of the macros
define estimate_parasitics
	@test -f $(1) || { echo "no database $(1)"; exit 1; }
	@if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
		mkdir -p $(dir $(2)); \
		ESTIMATE_DB=$(1) ESTIMATE_SPEF=$(2) ESTIMATE_MACRO_LIB=$(3) $(call layout,scripts/flat_parasitics.tcl) \
			> $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }; \
	fi
endef

# A bad top netlist with one fault put in
# $(1) fault, $(2) target of the fault, $(3) bad netlist, $(4) good netlist if not the base
break_region = BREAK_FAULT=$(1) BREAK_TARGET='$(2)' BREAK_NETLIST=$(or $(4),$(OWN_BAD_BASE)) BREAK_TILE_LEF=$(OWN_TILE_VIEWS)/fic_tile.lef \
	BREAK_OUTPUT=$(3) $(call layout,tests/cases/break_region.tcl) > $(basename $(3)).netlist.log 2>&1 \
	|| { tail -5 $(basename $(3)).netlist.log; exit 1; }

# Flat timing
# $(1) top netlist, $(2) work folder, $(3) modes
FLAT_MODES ?= func off shift
FLAT_WORK  ?= $(OWN_BUILD)/flat

define flat_timing
	@rm -rf $(2) && mkdir -p $(2)
	@status=0; for mode in $(3); do \
		FLAT_MODE=$$mode FLAT_RUN="$(OWN_RUN)" FLAT_OUT=$(2) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
		FLAT_TOP_NETLIST=$(1) FLAT_TILE_SPEF_SS=$(OWN_TILE_SPEF_SS) FLAT_TILE_SPEF_FF=$(OWN_TILE_SPEF_FF) \
		FLAT_TOP_SPEF_SS=$(OWN_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(OWN_TOP_SPEF_FF) \
			$(call layout,scripts/flat_timing.tcl) > $(2)/$$mode.log 2>&1 || status=1; \
		grep -E "^(run |$$mode |FAIL|flat timing)" $(2)/$$mode.log; \
		grep -q "^flat timing $$mode passed" $(2)/$$mode.log || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "flat timing failed, see $(2)"; exit $$status
endef

flat-timing:
	$(if $(filter final,$(OWN_TILE_STAGE)),,$(call estimate_parasitics,$(OWN_TILE_DB),$(OWN_TILE_SPEF),))
	$(if $(filter final,$(OWN_TOP_STAGE)),,$(call estimate_parasitics,$(OWN_TOP_DB),$(OWN_TOP_SPEF),$(OWN_TILE_VIEWS)/fic_tile_ss.lib))
	$(call flat_timing,$(OWN_TOP_NETLIST),$(FLAT_WORK),$(FLAT_MODES))

# One tile's clock arrives six buffers late. The bad netlist takes the good
# one's date, since it reads the good one's parasitics.
flat-timing-bad:
	@rm -rf $(OWN_BAD)/flat && mkdir -p $(OWN_BAD)/flat
	@$(call break_region,late-tile-clock,u_tile_5,$(OWN_BAD)/flat/late_clock.v,$(OWN_TOP_NETLIST))
	@touch -r $(OWN_TOP_NETLIST) $(OWN_BAD)/flat/late_clock.v
	$(call expect_faults,flat-timing FLAT_MODES=func FLAT_WORK=$(OWN_BAD)/flat/late_clock \
		OWN_TOP_NETLIST=$(OWN_BAD)/flat/late_clock.v,$(OWN_BAD)/flat/late_clock.log,skew between tile clock pins;loaded nets have no parasitics)

# Isolation
ISOLATION_UPF        ?= upf/fic_top.upf
ISOLATION_CLAMP_CELL ?= AND2x2_ASAP7_75t_R
ISOLATION_CLAMPS     ?= 168
ISOLATION_WORK       ?= $(OWN_BUILD)/isolation

check-isolation:
	@rm -rf $(ISOLATION_WORK) && mkdir -p $(ISOLATION_WORK)
	@echo "isolation check on $(OWN_TOP_NETLIST)"
	@ISOLATION_NETLIST=$(OWN_TOP_NETLIST) ISOLATION_UPF=$(ISOLATION_UPF) ISOLATION_TILE_LEF=$(OWN_TILE_VIEWS)/fic_tile.lef \
		ISOLATION_CLAMP_CELL=$(ISOLATION_CLAMP_CELL) ISOLATION_CLAMPS=$(ISOLATION_CLAMPS) ISOLATION_ENABLE='u_power_ctrl.clamp*' \
		$(call layout,scripts/isolation_check.tcl) > $(ISOLATION_WORK)/isolation.log 2>&1; \
		status=$$?; grep -E "^(FAIL|PD_FAB|tile outputs|clamps|isolation check|[a-z]+: [0-9]+ faults)" $(ISOLATION_WORK)/isolation.log; \
		if [ $$status -ne 0 ] || ! grep -q "^isolation check passed" $(ISOLATION_WORK)/isolation.log; then \
			echo "isolation check failed, see $(ISOLATION_WORK)/isolation.log"; exit 1; \
		fi

check-isolation-bad:
	@rm -rf $(OWN_BAD)/isolation && mkdir -p $(OWN_BAD)/isolation
	@$(call break_region,bypass-clamp,u_clamp_stream_2.gen_bit[32].u_and,$(OWN_BAD)/isolation/bypass.v)
	$(call expect_faults,check-isolation OWN_TOP_NETLIST=$(OWN_BAD)/isolation/bypass.v ISOLATION_WORK=$(OWN_BAD)/isolation/bypass, \
		$(OWN_BAD)/isolation/bypass.log,u_tile_2/n_ctl_out[0] reaches always-on cell bad_bypass/A;167 clamps)
	@$(call break_region,shared-buffer,u_tile_0/e_word_out[0],$(OWN_BAD)/isolation/shared.v)
	$(call expect_faults,check-isolation OWN_TOP_NETLIST=$(OWN_BAD)/isolation/shared.v ISOLATION_WORK=$(OWN_BAD)/isolation/shared, \
		$(OWN_BAD)/isolation/shared.log,always-on cell bad_shared_buffer/A (BUFx2_ASAP7_75t_L) sits between u_tile_0/e_word_out[0] and a tile)
	@$(call break_region,enable-from-tile,u_clamp_stream_1.gen_bit[3].u_and,$(OWN_BAD)/isolation/enable.v)
	$(call expect_faults,check-isolation OWN_TOP_NETLIST=$(OWN_BAD)/isolation/enable.v ISOLATION_WORK=$(OWN_BAD)/isolation/enable, \
		$(OWN_BAD)/isolation/enable.log,the enable of clamp u_clamp_stream_1.gen_bit[3].u_and depends on the tile output)
	$(call expect_faults,check-isolation OWN_TOP_NETLIST=$(OWN_BAD_BASE) ISOLATION_UPF=tests/cases/bad_power_intent.upf \
		ISOLATION_WORK=$(OWN_BAD)/isolation/domain, \
		$(OWN_BAD)/isolation/domain.log,tile u_tile_7 is not in PD_FAB)

# Power-off simulation
POWER_OFF_WORK ?= $(OWN_BUILD)/power_off

check-power-off: $(CELL_MODELS)
	@rm -rf $(POWER_OFF_WORK) && mkdir -p $(POWER_OFF_WORK)
	@test -f $(OWN_TOP_NETLIST) || { echo "no netlist $(OWN_TOP_NETLIST)"; exit 1; }
	@echo "power-off simulation of $(OWN_TOP_NETLIST)"
	@{ cat $(CELL_MODELS); echo $(OWN_TOP_NETLIST); echo scripts/power_off.sv; } > $(POWER_OFF_WORK)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_check,$(POWER_OFF_WORK)/files.f,power_off_tb,$(CHECK_SEED),$(POWER_OFF_WORK)) \
		> $(POWER_OFF_WORK)/simulation.log 2>&1; \
		status=$$?; grep "POWER OFF" $(POWER_OFF_WORK)/simulation.log | head -12; \
		if [ $$status -ne 0 ] || ! grep -q "^POWER OFF PASS" $(POWER_OFF_WORK)/simulation.log; then \
			tail -5 $(POWER_OFF_WORK)/simulation.log; echo "power-off simulation failed (exit $$status), see $(POWER_OFF_WORK)/simulation.log"; exit 1; \
		fi

check-power-off-bad: $(CELL_MODELS)
	@rm -rf $(OWN_BAD)/power_off && mkdir -p $(OWN_BAD)/power_off
	@$(call break_region,bypass-clamp,u_clamp_stream_2.gen_bit[32].u_and,$(OWN_BAD)/power_off/bypass.v)
	$(call expect_faults,check-power-off OWN_TOP_NETLIST=$(OWN_BAD)/power_off/bypass.v POWER_OFF_WORK=$(OWN_BAD)/power_off/bypass, \
		$(OWN_BAD)/power_off/bypass.log,POWER OFF ERROR: stream_out2_valid is unknown)
	@$(call break_region,swap-bus,5,$(OWN_BAD)/power_off/swap_bus.v)
	$(call expect_faults,check-power-off OWN_TOP_NETLIST=$(OWN_BAD)/power_off/swap_bus.v POWER_OFF_WORK=$(OWN_BAD)/power_off/swap_bus, \
		$(OWN_BAD)/power_off/swap_bus.log,POWER OFF ERROR: bus_out[5] is)

# Targets
TARGETS_WORK ?= $(OWN_BUILD)/targets

# The top's end-to-end drop adds the drops that the sign-off runs report.
TARGETS_TILE_REPORT ?= build/signoff/fic_tile/report.json
TARGETS_TOP_REPORT  ?= build/signoff/fic_top/report.json

# $(1) level, $(2) run name, $(3) database, $(4) figures, $(5) log, $(6) tile figures, $(7) slow and fast SPEF
define check_targets
	@mkdir -p $(dir $(4)) $(dir $(5))
	@FLOW_LEVEL_DIR=flow/fic_$(1) FLOW_TILE_VIEWS=$(OWN_TILE_VIEWS) TARGETS_LEVEL=$(1) TARGETS_RUN="$(2)" TARGETS_DB=$(3) \
		TARGETS_FIGURES=$(4) TARGETS_TILE_FIGURES=$(6) TARGETS_SDC=constraints/fic_top/func.sdc \
		TARGETS_SPEF_SS=$(word 1,$(7)) TARGETS_SPEF_FF=$(word 2,$(7)) \
		TARGETS_TILE_REPORT=$(TARGETS_TILE_REPORT) TARGETS_TOP_REPORT=$(TARGETS_TOP_REPORT) \
		$(call layout,scripts/check_targets.tcl) > $(5) 2>&1; \
		status=$$?; grep -vE "^(read |wrote |\[INFO|\[WARNING|generated-by)" $(5); \
		if [ $$status -ne 0 ] || ! grep -q "^target check $(1) passed" $(5); then \
			echo "target check failed, see $(5)"; exit 1; \
		fi
endef

OWN_TOP_TARGETS_SPEF = $(if $(filter final,$(OWN_TOP_STAGE)),$(OWN_TOP_SPEF_SS) $(OWN_TOP_SPEF_FF))

# The tile's 52% is its placed utilization after scan and the clock tree,
# from which the outline is sized; growth in routing is recorded with the
# routed run.
TARGETS_TILE_STAGE ?= 4_cts
TARGETS_TILE_DB    ?= $(TILE_BUILD)/$(TARGETS_TILE_STAGE).odb

check-targets-tile:
	$(call check_targets,tile,fic_tile $(TARGETS_TILE_STAGE),$(TARGETS_TILE_DB),$(TARGETS_WORK)/tile.figures,$(TARGETS_WORK)/tile.log)

# The region's threshold mix needs the tile's cell count, which the tile's
# check writes whether or not the tile meets its own targets.
check-targets-top:
	@rm -f $(TARGETS_WORK)/tile.figures; \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-targets-tile > /dev/null 2>&1; \
		test -s $(TARGETS_WORK)/tile.figures || { echo "the tile's check wrote no figures"; exit 1; }
	$(call check_targets,top,fic_top $(OWN_TOP_STAGE),$(OWN_TOP_DB),$(TARGETS_WORK)/top.figures,$(TARGETS_WORK)/top.log,$(TARGETS_WORK)/tile.figures,$(OWN_TOP_TARGETS_SPEF))

# $(1) level, $(2) part, $(3) good database
break_targets = BREAK_LEVEL=$(1) BREAK_PART=$(2) BREAK_DB=$(3) BREAK_OUTPUT=$(OWN_BAD)/targets/$(1)_$(2).odb \
	$(call layout,tests/cases/break_targets.tcl) > $(OWN_BAD)/targets/$(1)_$(2).break.log 2>&1 \
	|| { tail -5 $(OWN_BAD)/targets/$(1)_$(2).break.log; exit 1; }

# A sign-off report with one drop item changed or removed
# $(1) good report, $(2) bad report, $(3) change
edit_report = python3 tests/cases/edit_report.py $(1) $(2) $(3) > $(basename $(2)).edit.log 2>&1 \
	|| { cat $(basename $(2)).edit.log; exit 1; }

check-targets-bad:
	@rm -rf $(OWN_BAD)/targets && mkdir -p $(OWN_BAD)/targets/reports
	@$(call break_targets,tile,faults,$(TARGETS_TILE_DB))
	@$(call break_targets,tile,outline,$(TARGETS_TILE_DB))
	@$(call break_targets,tile,gating,$(TARGETS_TILE_DB))
	@$(call break_targets,top,faults,$(OWN_TOP_DB))
	@$(call break_targets,top,outline,$(OWN_TOP_DB))
	$(call expect_faults,check-targets-tile TARGETS_TILE_DB=$(OWN_BAD)/targets/tile_faults.odb TARGETS_WORK=$(OWN_BAD)/targets/tile_faults, \
		$(OWN_BAD)/targets/tile_faults.log,tile SLVT share;FAIL utilization;e_word_in[0] is on M6;n_word_out[0] is on side W;scan_en is on side N)
	$(call expect_faults,check-targets-tile TARGETS_TILE_DB=$(OWN_BAD)/targets/tile_outline.odb TARGETS_WORK=$(OWN_BAD)/targets/tile_outline, \
		$(OWN_BAD)/targets/tile_outline.log,is not the planned;wider than high)
	$(call expect_faults,check-targets-top TARGETS_TILE_DB=$(OWN_BAD)/targets/tile_faults.odb OWN_TOP_DB=$(OWN_BAD)/targets/top_faults.odb \
		TARGETS_WORK=$(OWN_BAD)/targets/top_faults,$(OWN_BAD)/targets/top_faults.log,top SLVT share;region SLVT share;u_tile_6 is placed MX; \
		the channel between u_tile_1 and u_tile_2 is;u_tile_2 and u_tile_6 are not in one column;bus_in[0] at y 10.000 is not within the spine; \
		stream_in0_data[0] is on side S;fab_pgood is on M3;bus_clk at x;the top's own scan pins split; \
		u_clamp_stream_0.gen_bit[0].u_and/VDD is on VDD_FAB;skew between tile clock pins)
	$(call expect_faults,check-targets-top OWN_TOP_DB=$(OWN_BAD)/targets/top_outline.odb TARGETS_WORK=$(OWN_BAD)/targets/top_outline, \
		$(OWN_BAD)/targets/top_outline.log,the region's aspect)
	$(call expect_faults,check-targets-tile TARGETS_TILE_DB=$(OWN_BAD)/targets/tile_gating.odb TARGETS_WORK=$(OWN_BAD)/targets/tile_gating, \
		$(OWN_BAD)/targets/tile_gating.log,ungated bank g_word_out_frame[0].u_frame.fields[*] on fab_clk: 15 flops; 15 enable-loaded; \
		not on the list of ungated banks of the tile)
	@$(call edit_report,$(TARGETS_TOP_REPORT),$(OWN_BAD)/targets/reports/top_high.json,--rail VDD_FAB --percent 2.5)
	@$(call edit_report,$(TARGETS_TILE_REPORT),$(OWN_BAD)/targets/reports/tile_no_vss.json,--rail VSS --remove)
	@$(call edit_report,$(TARGETS_TOP_REPORT),$(OWN_BAD)/targets/reports/top_unparsed.json,--rail VDD_AON --text 'n/a')
	$(call expect_faults,check-targets-top TARGETS_TOP_REPORT=$(OWN_BAD)/targets/reports/top_high.json TARGETS_WORK=$(OWN_BAD)/targets/drop_high, \
		$(OWN_BAD)/targets/drop_high.log,end-to-end drop on VDD_FAB is)
	$(call expect_faults,check-targets-top TARGETS_TILE_REPORT=$(OWN_BAD)/targets/reports/tile_no_vss.json \
		TARGETS_TOP_REPORT=$(OWN_BAD)/targets/reports/top_unparsed.json TARGETS_WORK=$(OWN_BAD)/targets/drop_items, \
		$(OWN_BAD)/targets/drop_items.log,the tile sign-off report has no drop/VSS item; \
		the drop/VDD_AON item of $(OWN_BAD)/targets/reports/top_unparsed.json reads 'n/a')
	$(call expect_faults,check-targets-top TARGETS_TOP_REPORT=$(OWN_BAD)/targets/reports/none.json TARGETS_WORK=$(OWN_BAD)/targets/drop_report, \
		$(OWN_BAD)/targets/drop_report.log,no sign-off report $(OWN_BAD)/targets/reports/none.json)
	@$(call edit_report,$(TARGETS_TOP_REPORT),$(OWN_BAD)/targets/reports/top_no_tiles.json,--no-macro-power)
	$(call expect_faults,check-targets-top TARGETS_TOP_REPORT=$(OWN_BAD)/targets/reports/top_no_tiles.json TARGETS_WORK=$(OWN_BAD)/targets/drop_no_tiles, \
		$(OWN_BAD)/targets/drop_no_tiles.log,counts no power of the tiles)
