# Arnhemite-FIC build: tools, then one include per level
export FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/fic_tile/tile.mk
-include flow/fic_top/top.mk
include scripts/checks.mk
include flow/signoff.mk
include scripts/signoff_checks.mk

.PHONY: ci
CI_TARGETS = function-tile function-top ci-tile equivalence-tile early-tile early-top-synth \
	check-floorplan-tile check-floorplan-bad check-scan-tile check-scan-tile-bad \
	check-reset-x-tile check-reset-x-tile-bad

ci:
	@scripts/ci.sh $(CI_TARGETS)
