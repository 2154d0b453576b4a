# Arnhemite-FIC build: tools, then one include per level
export FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := ci

# Whole sign-off runs take their own thread count, which changes their run
# time and not their results. The layout keeps THREADS.
SIGNOFF_THREADS ?= 8

# One whole sign-off runs on a machine at a time: SIGNOFF_LOCK names a lock
# file that every such run takes, where several may start.
SIGNOFF_LOCK ?=
signoff_locked = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff

include tools/tools.mk
include flow/fic_tile/tile.mk
-include flow/fic_top/top.mk
include scripts/checks.mk
include flow/signoff.mk
include scripts/signoff_checks.mk
include flow/handoff.mk
include flow/eco_metal.mk
include scripts/analyses.mk

.PHONY: ci
CI_TARGETS = function-tile function-top ci-tile equivalence-tile early-tile early-top-synth \
	check-floorplan-tile check-floorplan-bad check-scan-tile check-scan-tile-bad \
	check-reset-x-tile check-reset-x-tile-bad

ci:
	@scripts/ci.sh $(CI_TARGETS)

# Both levels from a clean checkout to GDS, the tile first since the top
# reads its views, each level's whole sign-off, then the own checks with
# their bad inputs. Every target runs after a failure, and the count closes
# the run. Only SIGNOFF PASS in both sign-off logs means signed off.
.PHONY: signoff own-checks
OWN_CHECKS = check-scan-tile check-scan-tile-bad check-reset-x-tile check-reset-x-tile-bad \
	check-scan-top check-scan-top-bad check-reset-x-top check-reset-x-top-bad \
	flat-timing flat-timing-bad check-isolation check-isolation-bad check-power-off check-power-off-bad \
	check-targets-tile check-targets-top check-targets-bad eco-tile-bad \
	spare-report-tile spare-report-top spare-report-bad eco-metal-bad eco-metal-hold-bad

own-checks:
	@scripts/ci.sh $(OWN_CHECKS)

signoff:
	@scripts/ci.sh tile-gds tile-views tile-signoff top-gds top-reports top-views top-signoff $(OWN_CHECKS)
