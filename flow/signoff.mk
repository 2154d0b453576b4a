# Sign-off runs, each into a folder of its own
SIGNOFF_OUT ?= build/signoff-runs

.PHONY: function-tile function-top signoff-tile signoff-top

# bench, design and lock on the RTL; mutants join once the benches pass
FUNCTION_CHECKS ?= lock,design,bench

function-tile:
	signoff run signoff/fic_tile.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_tile

function-top:
	signoff run signoff/fic_top.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_top
