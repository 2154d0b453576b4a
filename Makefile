# Arnhemite-FIC build: tools, then one include per level
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/fic_tile/tile.mk
-include flow/fic_top/top.mk
include scripts/checks.mk

.PHONY: ci
ci: ci-tile equivalence-tile early-tile check-floorplan-tile check-floorplan-bad
