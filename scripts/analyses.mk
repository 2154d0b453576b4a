# Analyses of the region's requirements on the final layouts of both levels.
# They read the last whole sign-off runs and the final files, run the own
# checks into a folder of their own, and write the figures of each record.
ANALYSES_BUILD        ?= build/analyses
ANALYSES_CHECKS       ?= $(ANALYSES_BUILD)/checks
ANALYSES_TILE_SIGNOFF ?= build/signoff/fic_tile
ANALYSES_TOP_SIGNOFF  ?= build/signoff/fic_top
ANALYSES_TILE_DEF     ?= $(TILE_BUILD)/final.def
ANALYSES_TOP_DEF      ?= $(TOP_BUILD)/final.def
ANALYSES_TILE_NETLIST ?= $(TILE_BUILD)/final.v
ANALYSES_TOP_NETLIST  ?= $(TOP_BUILD)/final.v

# The final databases are inputs here, never targets, so that no analysis
# starts a level's flow when a flow file has changed since the last build.
ANALYSES_KEEP = -o $(TILE_BUILD)/final.odb -o $(TOP_BUILD)/final.odb

.PHONY: analyses analysis-ir-drop analysis-power analysis-isolation analysis-scan analysis-bench analysis-repair analyses-bad
.PHONY: analysis-prune-slew analysis-prune-slew-bad

ANALYSES = analysis-ir-drop analysis-power analysis-isolation analysis-scan analysis-bench analysis-repair analysis-prune-slew

analyses:
	@scripts/ci.sh $(ANALYSES) analyses-bad

# $(1) files that must exist
define analyses_need
	@for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
endef

# Static drop
# The maps of the worst net of each level go to doc/images, in place of the last ones.
IR_WORK = $(ANALYSES_BUILD)/ir_drop

analysis-ir-drop:
	@rm -rf $(IR_WORK) && mkdir -p $(IR_WORK)
	@python3 scripts/analysis_ir_drop.py --tile-signoff $(ANALYSES_TILE_SIGNOFF) --top-signoff $(ANALYSES_TOP_SIGNOFF) \
		--tile-def $(ANALYSES_TILE_DEF) --top-def $(ANALYSES_TOP_DEF) --out $(IR_WORK) > $(IR_WORK)/ir_drop.log 2>&1; \
		status=$$?; cat $(IR_WORK)/ir_drop.log; \
		if ls $(IR_WORK)/ir_*.png > /dev/null 2>&1; then \
			rm -f doc/images/ir_*.png && cp $(IR_WORK)/ir_*.png doc/images/ && echo "maps copied to doc/images"; \
		fi; \
		exit $$status

# Power per mode
# func comes from the sign-off runs; off is estimated in a layout session on
# the top's final database with its typical parasitics.
POWER_WORK = $(ANALYSES_BUILD)/power

analysis-power:
	@rm -rf $(POWER_WORK) && mkdir -p $(POWER_WORK)
	$(call analyses_need,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_tt.spef constraints/fic_top/off.sdc)
	@FLOW_LEVEL_DIR=flow/fic_top FLOW_RESULTS=$(TOP_BUILD) FLOW_REPORTS=$(POWER_WORK) FLOW_SDC=constraints/fic_top/off.sdc \
		FLOW_THREADS=$(THREADS) FLOW_TILE_VIEWS=$(TILE_BUILD)/views FLOW_HOOKS=tools/hooks \
		POWER_OUT=$(POWER_WORK) POWER_SPEF=$(TOP_BUILD)/final_tt.spef \
		$(call layout,scripts/analysis_power_off.tcl) > $(POWER_WORK)/off.log 2>&1 \
		|| { tail -20 $(POWER_WORK)/off.log; exit 1; }
	@python3 scripts/analysis_power.py --tile-signoff $(ANALYSES_TILE_SIGNOFF) --top-signoff $(ANALYSES_TOP_SIGNOFF) \
		--tile-def $(ANALYSES_TILE_DEF) --top-def $(ANALYSES_TOP_DEF) --off $(POWER_WORK) \
		--database $(TOP_BUILD)/final.odb --spef $(TOP_BUILD)/final_tt.spef

# Isolation and power-off simulation on the final netlist
# Both checks run to their end, and the figures are written before the verdict.
ISOLATION_ANALYSIS = $(ANALYSES_BUILD)/isolation
ANALYSES_OWN       = OWN_TOP_STAGE=final OWN_TILE_STAGE=final OWN_BUILD=$(ANALYSES_BUILD)/own CHECKS_BUILD=$(ANALYSES_CHECKS)

analysis-isolation:
	@rm -rf $(ISOLATION_ANALYSIS) && mkdir -p $(ISOLATION_ANALYSIS)
	$(call analyses_need,$(ANALYSES_TOP_NETLIST))
	@for check in isolation power-off; do \
		$(MAKE) --no-print-directory check-$$check $(ANALYSES_OWN) > $(ISOLATION_ANALYSIS)/$$check.log 2>&1; \
		echo $$? > $(ISOLATION_ANALYSIS)/$$check.status; \
	done
	@python3 scripts/analysis_isolation.py --netlist $(ANALYSES_TOP_NETLIST) \
		--isolation-log $(ANALYSES_BUILD)/own/isolation/isolation.log --isolation-status $(ISOLATION_ANALYSIS)/isolation.status \
		--power-off-log $(ANALYSES_BUILD)/own/power_off/simulation.log --power-off-status $(ISOLATION_ANALYSIS)/power-off.status \
		--out $(ISOLATION_ANALYSIS)

# Scan on the final netlists of both levels
SCAN_ANALYSIS = $(ANALYSES_BUILD)/scan

analysis-scan:
	@rm -rf $(SCAN_ANALYSIS) && mkdir -p $(SCAN_ANALYSIS)
	$(call analyses_need,$(ANALYSES_TILE_NETLIST) $(ANALYSES_TOP_NETLIST))
	@$(MAKE) --no-print-directory check-scan-tile check-scan-top TILE_SCAN_STAGE=final TOP_SCAN_STAGE=final \
		CHECKS_BUILD=$(ANALYSES_CHECKS) $(ANALYSES_KEEP) > $(SCAN_ANALYSIS)/shift.log 2>&1; \
		echo "scan shift checks exit $$?" >> $(SCAN_ANALYSIS)/shift.log; tail -2 $(SCAN_ANALYSIS)/shift.log
	@python3 scripts/analysis_scan.py --tile-netlist $(ANALYSES_TILE_NETLIST) --top-netlist $(ANALYSES_TOP_NETLIST) \
		--cells $(ANALYSES_CHECKS)/cells/models.f --bench scripts/scan_shift.sv \
		--tile-log $(ANALYSES_CHECKS)/scan_tile/simulation.log --top-log $(ANALYSES_CHECKS)/scan_top/simulation.log \
		--top-report $(TOP_BUILD)/reports/scan_chains.rpt --out $(SCAN_ANALYSIS)

# Power-down and reload on the top bench, as sign-off runs it
BENCH_ANALYSIS = $(ANALYSES_BUILD)/bench

analysis-bench:
	@rm -rf $(BENCH_ANALYSIS)
	-signoff run -j $(THREADS) signoff/fic_top.toml --only design,bench --out $(BENCH_ANALYSIS) > $(ANALYSES_BUILD)/bench.log 2>&1
	@tail -3 $(ANALYSES_BUILD)/bench.log
	@python3 scripts/analysis_bench.py --run $(BENCH_ANALYSIS) --design designs/fic_top.json \
		--tests tb/fic_top_tb_tests.svh --test power --out $(ANALYSES_BUILD)/bench_figures

# Timing repair buffers of the top by the path each one serves: hold paths at
# FF and setup paths at SS on the final parasitics, and the stage that added
# each buffer from the stage netlists
REPAIR_ANALYSIS = $(ANALYSES_BUILD)/repair
REPAIR_STAGES   = placement=$(TOP_BUILD)/3_3_place.v tree=$(TOP_BUILD)/4_cts.v global_route=$(TOP_BUILD)/5_1_grt.v \
                  detail_route=$(TOP_BUILD)/5_2_route.v eco=$(TOP_BUILD)/5_3_eco.v
REPAIR_TILES    = u_tile_0,u_tile_1,u_tile_2,u_tile_3,u_tile_4,u_tile_5,u_tile_6,u_tile_7

# $(1) corner
define repair_paths
	@FLOW_LIB=flow/lib FLOW_LEVEL_DIR=flow/fic_top FLOW_RESULTS=$(TOP_BUILD) FLOW_REPORTS=$(REPAIR_ANALYSIS) \
		FLOW_SDC=constraints/fic_top/func.sdc FLOW_THREADS=$(THREADS) FLOW_TILE_VIEWS=$(TILE_BUILD)/views FLOW_HOOKS=tools/hooks \
		REPAIR_STAGE=final REPAIR_CORNER=$(1) REPAIR_SPEF=$(TOP_BUILD)/final_$(1).spef REPAIR_OUT=$(REPAIR_ANALYSIS) \
		$(call layout,scripts/repair_paths.tcl) > $(REPAIR_ANALYSIS)/paths_$(1).log 2>&1 \
		|| { tail -20 $(REPAIR_ANALYSIS)/paths_$(1).log; exit 1; }
endef

analysis-repair:
	@rm -rf $(REPAIR_ANALYSIS) && mkdir -p $(REPAIR_ANALYSIS)
	$(call analyses_need,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_ff.spef $(TOP_BUILD)/final_ss.spef $(foreach stage,$(REPAIR_STAGES),$(lastword $(subst =, ,$(stage)))))
	$(call repair_paths,ff)
	$(call repair_paths,ss)
	@python3 scripts/repair_classes.py --buffers $(REPAIR_ANALYSIS)/buffers_ff.tsv --hold-paths $(REPAIR_ANALYSIS)/paths_ff.json \
		--setup-paths $(REPAIR_ANALYSIS)/paths_ss.json $(addprefix --stage ,$(REPAIR_STAGES)) --tiles $(REPAIR_TILES) \
		--table $(REPAIR_ANALYSIS)/buffers.tsv > $(REPAIR_ANALYSIS)/classes.rpt; status=$$?; cat $(REPAIR_ANALYSIS)/classes.rpt; exit $$status

# Slew at the loads of the nets that the buffer pruning merged, at SS: the
# global route estimate on the stage's database against the final extraction.
# The stage runs again from its input to name every pruned buffer, and the
# analysis holds the replay to the build's own netlist.
PRUNE_ANALYSIS = $(ANALYSES_BUILD)/prune_slew
PRUNE_INPUTS   = $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.v $(TOP_LOGS)/5_1_grt.log \
                 $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_ss.spef
PRUNE_SESSION  = FLOW_LEVEL_DIR=flow/fic_top FLOW_SDC=constraints/fic_top/func.sdc FLOW_THREADS=$(THREADS) \
                 FLOW_TILE_VIEWS=$(TILE_BUILD)/views FLOW_HOOKS=tools/hooks FLOW_REPORTS=$(PRUNE_ANALYSIS)/reports
# the cells' max_transition at SS
PRUNE_SLEW_LIMIT = 320

# $(1) work folder, $(2) database, $(3) SPEF, none for the estimate, $(4) table, $(5) loads to follow
prune_slew = $(PRUNE_SESSION) FLOW_RESULTS=$(TOP_BUILD) PRUNE_STEP=slew PRUNE_CORNER=ss PRUNE_DATABASE=$(2) \
	PRUNE_SPEF=$(3) PRUNE_NETS=$(1)/pruned.tsv PRUNE_PINS=$(5) PRUNE_TABLE=$(4) $(call layout,scripts/analysis_prune_slew.tcl)

# $(1) work folder
prune_figures = python3 scripts/analysis_prune_slew.py --pruned $(1)/pruned.tsv --replay-log $(PRUNE_ANALYSIS)/replay.log \
	--replay-netlist $(PRUNE_ANALYSIS)/replay/5_1_grt.v --stage-netlist $(TOP_BUILD)/5_1_grt.v \
	--stage-log $(TOP_LOGS)/5_1_grt.log --stage $(1)/stage.tsv --estimate $(1)/estimate.tsv --extracted $(1)/extracted.tsv \
	--setup flow/fic_top/setup.tcl --limit $(PRUNE_SLEW_LIMIT) --out $(1)

analysis-prune-slew:
	@rm -rf $(PRUNE_ANALYSIS) && mkdir -p $(PRUNE_ANALYSIS)/replay
	$(call analyses_need,$(PRUNE_INPUTS))
	@ln -s $(abspath $(TOP_BUILD)/4_cts.odb) $(PRUNE_ANALYSIS)/replay/4_cts.odb
	@$(PRUNE_SESSION) FLOW_RESULTS=$(PRUNE_ANALYSIS)/replay PRUNE_STEP=replay PRUNE_TABLE=$(PRUNE_ANALYSIS)/pruned.tsv \
		PRUNE_STAGE_TABLE=$(PRUNE_ANALYSIS)/stage.tsv $(call layout,scripts/analysis_prune_slew.tcl) > $(PRUNE_ANALYSIS)/replay.log 2>&1 \
		|| { tail -20 $(PRUNE_ANALYSIS)/replay.log; exit 1; }
	@$(call prune_slew,$(PRUNE_ANALYSIS),$(TOP_BUILD)/5_1_grt.odb,,$(PRUNE_ANALYSIS)/estimate.tsv,) \
		> $(PRUNE_ANALYSIS)/estimate.log 2>&1 || { tail -20 $(PRUNE_ANALYSIS)/estimate.log; exit 1; }
	@$(call prune_slew,$(PRUNE_ANALYSIS),$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final_ss.spef,$(PRUNE_ANALYSIS)/extracted.tsv,$(PRUNE_ANALYSIS)/estimate.tsv) \
		> $(PRUNE_ANALYSIS)/extracted.log 2>&1 || { tail -20 $(PRUNE_ANALYSIS)/extracted.log; exit 1; }
	@$(call prune_figures,$(PRUNE_ANALYSIS))

# A database that is not there, and a replay that pruned nothing, must both
# stop the analysis. Both reuse the good run's replay.
PRUNE_BAD = $(PRUNE_ANALYSIS)_bad

analysis-prune-slew-bad:
	@test -f $(PRUNE_ANALYSIS)/pruned.tsv || { echo "run analysis-prune-slew first"; exit 1; }
	@rm -rf $(PRUNE_BAD) && mkdir -p $(PRUNE_BAD)/missing $(PRUNE_BAD)/empty
	@cp $(PRUNE_ANALYSIS)/pruned.tsv $(PRUNE_BAD)/missing/
	$(call analyses_refuse,$(call prune_slew,$(PRUNE_BAD)/missing,$(PRUNE_BAD)/missing/5_1_grt.odb,,$(PRUNE_BAD)/missing/estimate.tsv,),\
		$(PRUNE_BAD)/missing.log,no database $(PRUNE_BAD)/missing/5_1_grt.odb)
	@head -1 $(PRUNE_ANALYSIS)/pruned.tsv > $(PRUNE_BAD)/empty/pruned.tsv
	@cp $(PRUNE_ANALYSIS)/stage.tsv $(PRUNE_ANALYSIS)/estimate.tsv $(PRUNE_ANALYSIS)/extracted.tsv $(PRUNE_BAD)/empty/
	$(call analyses_refuse,$(call prune_figures,$(PRUNE_BAD)/empty),$(PRUNE_BAD)/empty.log,no pruned nets)

# Seen to fail
# Each bad input is made from a good one, and the script must refuse it with
# the text given, not for another reason.
# $(1) command, $(2) log, $(3) expected text
define analyses_refuse
	@if $(1) > $(2) 2>&1; then cat $(2); echo "the analysis passed a bad input"; exit 1; fi
	@grep -qF -- "$(3)" $(2) || { cat $(2); echo "the analysis failed, but not with '$(3)'"; exit 1; }
	@echo "refused as expected: $(3)"
endef

BAD_ANALYSES = $(ANALYSES_BUILD)/bad
IR_ARGUMENTS = --tile-def $(ANALYSES_TILE_DEF) --top-def $(ANALYSES_TOP_DEF)

# a sign-off folder whose files are the good run's, but for the ones replaced
# $(1) good folder, $(2) bad folder
define analyses_shadow
	@rm -rf $(2) && mkdir -p $(2)/ir
	@ln -s $(abspath $(1))/ir/* $(2)/ir/
	@cp $(1)/report.json $(2)/
endef

analyses-bad:
	@rm -rf $(BAD_ANALYSES) && mkdir -p $(BAD_ANALYSES)
	$(call analyses_shadow,$(ANALYSES_TOP_SIGNOFF),$(BAD_ANALYSES)/top_line)
	@rm $(BAD_ANALYSES)/top_line/ir/VDD_AON.voltage.csv
	@{ cat $(ANALYSES_TOP_SIGNOFF)/ir/VDD_AON.voltage.csv; echo "u_broken,VDD,M1,1.0000,2.0000"; } \
		> $(BAD_ANALYSES)/top_line/ir/VDD_AON.voltage.csv
	$(call analyses_refuse,python3 scripts/analysis_ir_drop.py --tile-signoff $(ANALYSES_TILE_SIGNOFF) \
		--top-signoff $(BAD_ANALYSES)/top_line $(IR_ARGUMENTS) --out $(BAD_ANALYSES)/ir_line,$(BAD_ANALYSES)/ir_line.log,line not understood: u_broken)
	$(call analyses_shadow,$(ANALYSES_TILE_SIGNOFF),$(BAD_ANALYSES)/tile_missing)
	@rm $(BAD_ANALYSES)/tile_missing/ir/VSS.voltage.csv
	$(call analyses_refuse,python3 scripts/analysis_ir_drop.py --tile-signoff $(BAD_ANALYSES)/tile_missing \
		--top-signoff $(ANALYSES_TOP_SIGNOFF) $(IR_ARGUMENTS) --out $(BAD_ANALYSES)/ir_missing,$(BAD_ANALYSES)/ir_missing.log,no voltage file)
	$(call analyses_shadow,$(ANALYSES_TOP_SIGNOFF),$(BAD_ANALYSES)/top_stale)
	@sed -i 's|"$(ANALYSES_TOP_DEF)": "[0-9a-f]*"|"$(ANALYSES_TOP_DEF)": "0000"|' $(BAD_ANALYSES)/top_stale/report.json
	$(call analyses_refuse,python3 scripts/analysis_ir_drop.py --tile-signoff $(ANALYSES_TILE_SIGNOFF) \
		--top-signoff $(BAD_ANALYSES)/top_stale $(IR_ARGUMENTS) --out $(BAD_ANALYSES)/ir_stale,$(BAD_ANALYSES)/ir_stale.log,rerun the sign-off first)
	$(call analyses_refuse,python3 scripts/analysis_ir_drop.py --tile-signoff $(ANALYSES_TILE_SIGNOFF) \
		--top-signoff $(ANALYSES_TOP_SIGNOFF) $(IR_ARGUMENTS) --factor 4 --out $(BAD_ANALYSES)/ir_limit,$(BAD_ANALYSES)/ir_limit.log,IR DROP FAIL)
	@test -f $(POWER_WORK)/off_idle.json || { echo "run analysis-power first"; exit 1; }
	@mkdir -p $(BAD_ANALYSES)/power && cp $(POWER_WORK)/*.json $(POWER_WORK)/off.log $(BAD_ANALYSES)/power/
	@sed -i '/"Macro"/,/}/d' $(BAD_ANALYSES)/power/off_bus.json
	$(call analyses_refuse,python3 scripts/analysis_power.py --tile-signoff $(ANALYSES_TILE_SIGNOFF) \
		--top-signoff $(ANALYSES_TOP_SIGNOFF) $(IR_ARGUMENTS) --off $(BAD_ANALYSES)/power --database $(TOP_BUILD)/final.odb \
		--spef $(TOP_BUILD)/final_tt.spef,$(BAD_ANALYSES)/power.log,off_bus.json: no row Macro)
	@sed 's/always #5 clock = ~clock;/always #10 clock = ~clock;/' scripts/scan_shift.sv > $(BAD_ANALYSES)/slow_shift.sv
	$(call analyses_refuse,python3 scripts/analysis_scan.py --tile-netlist $(ANALYSES_TILE_NETLIST) \
		--top-netlist $(ANALYSES_TOP_NETLIST) --cells $(ANALYSES_CHECKS)/cells/models.f --bench $(BAD_ANALYSES)/slow_shift.sv \
		--tile-log $(ANALYSES_CHECKS)/scan_tile/simulation.log --top-log $(ANALYSES_CHECKS)/scan_top/simulation.log \
		--top-report $(TOP_BUILD)/reports/scan_chains.rpt --out $(BAD_ANALYSES)/scan,$(BAD_ANALYSES)/scan.log,the bench shifts at 20 ns)
	@grep -v "^isolation check passed" $(ANALYSES_BUILD)/own/isolation/isolation.log > $(BAD_ANALYSES)/isolation.log
	$(call analyses_refuse,python3 scripts/analysis_isolation.py --netlist $(ANALYSES_TOP_NETLIST) \
		--isolation-log $(BAD_ANALYSES)/isolation.log --isolation-status $(ISOLATION_ANALYSIS)/isolation.status \
		--power-off-log $(ANALYSES_BUILD)/own/power_off/simulation.log --power-off-status $(ISOLATION_ANALYSIS)/power-off.status \
		--out $(BAD_ANALYSES)/isolation,$(BAD_ANALYSES)/isolation_verdict.log,no verdict line)
	@mkdir -p $(BAD_ANALYSES)/bench/bench && cp $(BENCH_ANALYSIS)/report.json $(BAD_ANALYSES)/bench/
	@for log in $(BENCH_ANALYSIS)/bench/run.test=power,*.log; do \
		grep -v "^BENCH PASS" $$log > $(BAD_ANALYSES)/bench/bench/$$(basename $$log); done
	$(call analyses_refuse,python3 scripts/analysis_bench.py --run $(BAD_ANALYSES)/bench --design designs/fic_top.json \
		--tests tb/fic_top_tb_tests.svh --test power --out $(BAD_ANALYSES)/bench_figures,$(BAD_ANALYSES)/bench.log,no BENCH verdict)
	@{ cat $(REPAIR_ANALYSIS)/buffers_ff.tsv; printf 'spare7\tBUFx2_ASAP7_75t_L\tbuffer\tSIGNAL\n'; } > $(BAD_ANALYSES)/buffers.tsv
	$(call analyses_refuse,python3 scripts/repair_classes.py --buffers $(BAD_ANALYSES)/buffers.tsv \
		--hold-paths $(REPAIR_ANALYSIS)/paths_ff.json --setup-paths $(REPAIR_ANALYSIS)/paths_ss.json \
		$(addprefix --stage ,$(REPAIR_STAGES)) --tiles $(REPAIR_TILES),$(BAD_ANALYSES)/repair.log,repair cell spare7 of no known repair step)
