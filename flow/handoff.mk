# Hand-off views of both levels for the chip team, from the final files
HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_LEVELS   = fic_tile fic_top
HANDOFF_MODES    = func off shift
HANDOFF_CORNERS  = ss tt ff
HANDOFF_LOGS     = $(HANDOFF_WORK)/logs

# Inputs
# The final files are named by their full paths, which no rule of the levels
# matches. The hand-off then takes what the last run of a level left, and is
# remade when those files change, but never starts a stage of the flow.
HANDOFF_FROM_fic_tile := $(abspath $(TILE_BUILD))
HANDOFF_FROM_fic_top  := $(abspath $(TOP_BUILD))
HANDOFF_SESSION_fic_tile = $(TILE_SESSION)
HANDOFF_SESSION_fic_top  = $(TOP_SESSION)

# ASAP7 has one set of extraction rules, so the tile's one SPEF serves every corner
HANDOFF_SPEF_fic_tile = $(HANDOFF_FROM_fic_tile)/spef/fic_tile.spef
HANDOFF_SPEF_fic_top  = $(HANDOFF_FROM_fic_top)/final_%.spef
handoff_spef = $(subst %,$(2),$(HANDOFF_SPEF_$(1)))

# the top's timing reads the tile's views
HANDOFF_TIMING_fic_tile =
HANDOFF_TIMING_fic_top  = $(abspath $(TOP_TILE_FILES))

# Our final netlists leave out the tile's fill cells and keep every cell of the top
HANDOFF_FILL_fic_tile = removed
HANDOFF_FILL_fic_top  = kept

# Scan chains of the top run through the tiles, whose netlist is read beside it
HANDOFF_CHAINS_fic_tile = 4
HANDOFF_CHAINS_fic_top  = $(TOP_SCAN_CHAINS)
HANDOFF_SCAN_PARTS_fic_top  = $(HANDOFF)/fic_tile/fic_tile.v
HANDOFF_SCAN_REPORT_fic_top = $(HANDOFF_FROM_fic_tile)/reports/scan_chains.rpt

# Spares used by a metal-only change are marked from the change record that the spare report reads
HANDOFF_SPARE_CHANGE_fic_tile = $(SPARE_TILE_CHANGE)
HANDOFF_SPARE_CHANGE_fic_top  = $(SPARE_TOP_CHANGE)

# Commit of the working tree, taken once a run. A release run writes the
# sign-off record (runs/) and the pictures (doc/images) before the hand-off;
# neither is read by any hand-off file, so they do not mark it dirty.
handoff_commit_now = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- . ':(exclude)runs' ':(exclude)doc/images' | head -1),-dirty)
HANDOFF_COMMIT = $(eval HANDOFF_COMMIT := $(handoff_commit_now))$(HANDOFF_COMMIT)

# Each file leaves a record of the commit and the target that wrote it, for the manifest
# $(1) hand-off file
handoff_record = mkdir -p $(dir $(HANDOFF_WORK)/origin/$(patsubst $(HANDOFF)/%,%,$(1))) && \
	echo "$(HANDOFF_COMMIT) $(1)" > $(HANDOFF_WORK)/origin/$(patsubst $(HANDOFF)/%,%,$(1))

# $(1) source, $(2) hand-off file
define handoff_copy
	@mkdir -p $(dir $(2))
	cp $(1) $(2).part && mv $(2).part $(2)
	@$(call handoff_record,$(2))
endef

# $(1) level
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v _scan.csv _scan_order.csv _spares.csv \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# copies
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM_$(1))/final.gds
	$$(call handoff_copy,$$<,$$@)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_FROM_$(1))/views/$(1).lef
	$$(call handoff_copy,$$<,$$@)

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib): $(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_FROM_$(1))/views/$(1)_%.lib
	$$(call handoff_copy,$$<,$$@)

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef): $(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SPEF_$(1))
	$$(call handoff_copy,$$<,$$@)

# netlists without and with supply pins, refused unless both hold the cells of final.v
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: $(HANDOFF_FROM_$(1))/final.odb $(HANDOFF_FROM_$(1))/final.v \
		scripts/handoff_netlist.tcl scripts/handoff_cells.py
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1) $(HANDOFF_WORK)/notes $(HANDOFF_LOGS)
	$(HANDOFF_SESSION_$(1)) HANDOFF_FILL=$(HANDOFF_FILL_$(1)) \
		HANDOFF_NETLIST=$(HANDOFF_WORK)/$(1)/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF_WORK)/$(1)/$(1)_pg.v \
		HANDOFF_NOTE=$(HANDOFF_WORK)/notes/$(1)_netlist.txt HANDOFF_NOTE_FILES="$(1)/$(1).v and $(1)/$(1)_pg.v" \
		$$(call layout,scripts/handoff_netlist.tcl) > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }
	python3 scripts/handoff_cells.py --top $(1) --reference $(HANDOFF_FROM_$(1))/final.v \
		$(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1)_pg.v
	mv $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1)_pg.v $(HANDOFF)/$(1)/
	@$$(call handoff_record,$(HANDOFF)/$(1)/$(1).v)
	@$$(call handoff_record,$(HANDOFF)/$(1)/$(1)_pg.v)

# plain SDC of each mode, refused if it still holds a source line, a variable or Tcl control
$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc \
		$(wildcard constraints/$(1)/*.sdc) /opt/signoff/sdc.tcl $(HANDOFF_FROM_$(1))/final.odb $(HANDOFF_TIMING_$(1)) \
		flow/lib/session.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl scripts/handoff_sdc.tcl scripts/handoff_sdc_lint.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION_$(1)) FLOW_SDC=$$< HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$$(@F) \
		$$(call layout,scripts/handoff_sdc.tcl) > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; exit 1; }
	python3 scripts/handoff_sdc_lint.py $(HANDOFF_WORK)/$(1)/$$(@F)
	mv $(HANDOFF_WORK)/$(1)/$$(@F) $$@
	@$$(call handoff_record,$$@)

# scan chains traced in the hand-off netlist and held against the chain reports
$(HANDOFF)/$(1)/$(1)_scan.csv $(HANDOFF)/$(1)/$(1)_scan_order.csv &: $(HANDOFF)/$(1)/$(1).v $(HANDOFF_SCAN_PARTS_$(1)) \
		$(HANDOFF_FROM_$(1))/reports/scan_chains.rpt $(HANDOFF_SCAN_REPORT_$(1)) $(CELL_MODELS) \
		scripts/handoff_scan.py scripts/scan_shift.py
	python3 scripts/handoff_scan.py --netlist $(HANDOFF_SCAN_PARTS_$(1)) $(HANDOFF)/$(1)/$(1).v \
		--cells $$$$(cat $(CELL_MODELS)) --top $(1) --chains $(HANDOFF_CHAINS_$(1)) \
		--report $(HANDOFF_FROM_$(1))/reports/scan_chains.rpt \
		$(if $(HANDOFF_SCAN_REPORT_$(1)),--partition-report $(HANDOFF_SCAN_REPORT_$(1))) \
		--summary $(HANDOFF_WORK)/$(1)/$(1)_scan.csv --order $(HANDOFF_WORK)/$(1)/$(1)_scan_order.csv \
		> $(HANDOFF_LOGS)/$(1)_scan.log; status=$$$$?; tail -3 $(HANDOFF_LOGS)/$(1)_scan.log; exit $$$$status
	mv $(HANDOFF_WORK)/$(1)/$(1)_scan.csv $(HANDOFF_WORK)/$(1)/$(1)_scan_order.csv $(HANDOFF)/$(1)/
	@$$(call handoff_record,$(HANDOFF)/$(1)/$(1)_scan.csv)
	@$$(call handoff_record,$(HANDOFF)/$(1)/$(1)_scan_order.csv)

# spare cells placed in the final DEF, refused unless every input is on its group's tie net or
# the change record lists the cell
$(HANDOFF)/$(1)/$(1)_spares.csv: $(HANDOFF_FROM_$(1))/final.def scripts/handoff_spares.py $(abspath $(HANDOFF_SPARE_CHANGE_$(1)))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	python3 scripts/handoff_spares.py --def $$< --lef $(KIT_LEFS) --output $$@.part \
		$(if $(HANDOFF_SPARE_CHANGE_$(1)),--change $(HANDOFF_SPARE_CHANGE_$(1))) \
		> $(HANDOFF_LOGS)/$(1)_spares.log; status=$$$$?; cat $(HANDOFF_LOGS)/$(1)_spares.log; exit $$$$status
	mv $$@.part $$@
	@$$(call handoff_record,$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# power intent and bump map of the top
HANDOFF_FILES += $(HANDOFF)/fic_top/fic_top.upf $(HANDOFF)/fic_top/fic_top_bumps.csv

$(HANDOFF)/fic_top/fic_top.upf: upf/fic_top.upf
	$(call handoff_copy,$<,$@)

$(HANDOFF)/fic_top/fic_top_bumps.csv: $(HANDOFF_FROM_fic_top)/bumps.csv $(HANDOFF_FROM_fic_top)/bumps.toml scripts/handoff_bumps.py
	@mkdir -p $(@D)
	python3 scripts/handoff_bumps.py --bumps $< --sources $(HANDOFF_FROM_fic_top)/bumps.toml --output $@.part
	mv $@.part $@
	@$(call handoff_record,$@)

# Manifest
HANDOFF_NOTE_SPEF = fic_tile/fic_tile_ss.spef, fic_tile_tt.spef and fic_tile_ff.spef: one extraction of the tile \
	($(TILE_BUILD)/spef/fic_tile.spef) under each corner's name, since ASAP7 has one set of extraction rules
HANDOFF_NOTE_SDC = fic_tile/*.sdc and fic_top/*.sdc: written by write_sdc from our constraints on the final database \
	with the SS and FF libraries, port budgets counted from a register's clock pin (-reference_pin)
HANDOFF_NOTE_BUMPS = fic_top/fic_top_bumps.csv: bump centres in um from the die's lower left corner. The bumps are not \
	drawn in the GDS, and each lands on the straps of its net on the layer given
HANDOFF_NOTE_SPARES = fic_tile/fic_tile_spares.csv and fic_top/fic_top_spares.csv: spare cells of the final DEF, one row \
	a cell, with the lower left corner in um, the orientation, the group and the tie net of every input pin. A spare that \
	a metal-only change took is marked used or rewired, with the change and the instance name it has now

.PHONY: handoff handoff-sdc-check handoff-sdc-check-bad
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py flow/handoff.mk
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --origin $(HANDOFF_WORK)/origin \
		--notes $(HANDOFF_WORK)/notes --note "$(HANDOFF_NOTE_SPEF)" --note "$(HANDOFF_NOTE_SDC)" \
		--note "$(HANDOFF_NOTE_BUMPS)" --note "$(HANDOFF_NOTE_SPARES)" --output $@

# The spare table must be refused for an input off its tie net, a group
# without ties and a DEF without spares, each made from the tile's final DEF,
# and for a change record that names a spare the tile's DEF does not hold.
HANDOFF_SPARES_BAD = $(HANDOFF_WORK)/spares_bad
HANDOFF_COMMA := ,

# $(1) bad DEF, $(2) expected text, $(3) change record
define handoff_spares_refuse
	@if python3 scripts/handoff_spares.py --def $(1) --lef $(KIT_LEFS) --output $(basename $(1)).csv \
		$(if $(3),--change $(3)) \
		> $(basename $(1)).log 2>&1; then cat $(basename $(1)).log; echo "the spare table passed a bad DEF"; exit 1; fi
	@grep -qF -- "$(2)" $(basename $(1)).log \
		|| { cat $(basename $(1)).log; echo "the spare table failed, but not with '$(2)'"; exit 1; }
	@echo "refused as expected: $(2)"
endef

.PHONY: handoff-spares-bad
handoff-spares-bad: $(HANDOFF_FROM_fic_tile)/final.def scripts/handoff_spares.py
	@rm -rf $(HANDOFF_SPARES_BAD) && mkdir -p $(HANDOFF_SPARES_BAD)
	sed -E '0,/^(\s*- spare_g00_lo)\b/s//\1_moved/' $< > $(HANDOFF_SPARES_BAD)/off_tie.def
	$(call handoff_spares_refuse,$(HANDOFF_SPARES_BAD)/off_tie.def,is on spare_g00_lo_moved$(HANDOFF_COMMA) not on a tie net of g00)
	sed -E '/^\s*- spare_g00_tie(hi|lo) /d' $< > $(HANDOFF_SPARES_BAD)/no_ties.def
	$(call handoff_spares_refuse,$(HANDOFF_SPARES_BAD)/no_ties.def,group g00 has no tiehi and no tielo cell)
	sed 's/spare_/kept_/g' $< > $(HANDOFF_SPARES_BAD)/none.def
	$(call handoff_spares_refuse,$(HANDOFF_SPARES_BAD)/none.def,holds no spare cells)
	printf '%s\n' 'rtl: flag register in spare group g04' 'spares_used 1' \
		'spare spare_g04_dff used as eco_other_reg SDFHx1_ASAP7_75t_L at 9.000 28.890' > $(HANDOFF_SPARES_BAD)/stray.rpt
	ln -sfn $< $(HANDOFF_SPARES_BAD)/stray.def
	$(call handoff_spares_refuse,$(HANDOFF_SPARES_BAD)/stray.def,change record names spare spare_g04_dff as eco_other_reg$(HANDOFF_COMMA) \
		which is not in $(HANDOFF_SPARES_BAD)/stray.def,$(HANDOFF_SPARES_BAD)/stray.rpt)

# Plain SDC against sign-off constraints
# Each level and mode is timed twice on the final database with the SS and
# FF parasitics, under our constraints and under the plain SDC. A bad plain
# SDC can be given for one level and mode as HANDOFF_PLAIN_<level>_<mode>.
HANDOFF_CHECK        ?= $(HANDOFF_WORK)/sdc_check
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_MODES  ?= $(HANDOFF_MODES)
HANDOFF_CHECK_LIMIT  ?= 0.1
handoff_plain = $(or $(HANDOFF_PLAIN_$(1)_$(2)),$(HANDOFF)/$(1)/$(1)_$(2).sdc)

# $(1) level, $(2) SDC, $(3) result
handoff_timing = { $(HANDOFF_SESSION_$(1)) FLOW_SDC=$(2) HANDOFF_TIMING=$(3) \
	HANDOFF_SPEF_SS=$(call handoff_spef,$(1),ss) HANDOFF_SPEF_FF=$(call handoff_spef,$(1),ff) \
	$(call layout,scripts/handoff_timing.tcl) > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; false; }; }

handoff-sdc-check: $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES),$(call handoff_plain,$(level),$(mode))))
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES), \
		$(call handoff_timing,$(level),constraints/$(level)/$(mode).sdc,$(HANDOFF_CHECK)/$(level)_$(mode)_signoff.txt) || status=1; \
		$(call handoff_timing,$(level),$(call handoff_plain,$(level),$(mode)),$(HANDOFF_CHECK)/$(level)_$(mode)_plain.txt) || status=1;)) \
		exit $$status
	@python3 scripts/handoff_sdc_compare.py --results $(HANDOFF_CHECK) --levels $(HANDOFF_CHECK_LEVELS) \
		--modes $(HANDOFF_CHECK_MODES) --limit $(HANDOFF_CHECK_LIMIT) --table $(HANDOFF_CHECK)/table.txt

# The comparison must fail on the tile's func SDC with one input delay raised by 1,000 ps
HANDOFF_BAD      = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PORT = s_word_in[64]

handoff-sdc-check-bad: $(HANDOFF)/fic_tile/fic_tile_func.sdc
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	awk -v port='[get_ports {$(HANDOFF_BAD_PORT)}]' \
		'!done && /^set_input_delay / && / -max / && index($$0, port) { $$2 = sprintf("%.4f", $$2 + 1000); done = 1 } { print }' \
		$< > $(HANDOFF_BAD)/fic_tile_func.sdc
	@test "$$(diff $< $(HANDOFF_BAD)/fic_tile_func.sdc | grep -c '^>')" = 1 \
		|| { echo "no input delay of $(HANDOFF_BAD_PORT) was changed"; exit 1; }
	@diff $< $(HANDOFF_BAD)/fic_tile_func.sdc | grep '^[<>]' | cut -c1-60
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-sdc-check HANDOFF_CHECK_LEVELS=fic_tile \
		HANDOFF_CHECK_MODES=func HANDOFF_PLAIN_fic_tile_func=$(HANDOFF_BAD)/fic_tile_func.sdc \
		HANDOFF_CHECK=$(HANDOFF_BAD)/check > $(HANDOFF_BAD)/check.log 2>&1; then \
		cat $(HANDOFF_BAD)/check.log; echo "the comparison passed a bad SDC"; exit 1; \
	fi
	@grep -E "^(fic_tile|SDC CHECK)" $(HANDOFF_BAD)/check.log
	@grep -q "SDC CHECK FAIL: fic_tile func setup differs" $(HANDOFF_BAD)/check.log \
		|| { echo "the comparison failed, but not on the changed setup, see $(HANDOFF_BAD)/check.log"; exit 1; }
	@echo "refused as expected: the changed input delay"
