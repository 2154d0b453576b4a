# Sign-off runs, each into a folder of its own
SIGNOFF_OUT ?= build/signoff-runs

.PHONY: function-tile function-top early-top-synth

# lock, design, bench, coverage and mutants on the RTL
TILE_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
TOP_FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants

function-tile:
	signoff run -j $(THREADS) signoff/fic_tile.toml --only $(TILE_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_tile

function-top:
	signoff run -j $(THREADS) signoff/fic_top.toml --only $(TOP_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_top

# early run of the top on its synthesized netlist, which CI builds without
# the tile's layout
early-top-synth: $(TOP_BUILD)/synth.v
	signoff run -j $(THREADS) signoff/fic_top.toml --early $(TOP_BUILD)/synth.v --out build/signoff-early/fic_top_synth
