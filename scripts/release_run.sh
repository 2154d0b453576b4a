#!/bin/bash
# Release run of a clean checkout with an empty build folder and the lock in
# the parent folder:
#   1. make signoff, both levels to GDS and views, each level's whole
#      sign-off with its record written to runs/signoff.csv, then the own
#      checks;
#   2. signoff run --release of both levels on that build, the record
#      compared;
#   3. make handoff and handoff-sdc-check, then make analyses and the
#      pictures, beside step 2.
# Every step runs after a failure, and the exit status is 1 if any failed.
# Logs go to the folder given (default build/release). SIGNOFF_LOCK and
# SIGNOFF_THREADS are taken as make takes them.
set -u
logs=${1:-build/release}
threads=${SIGNOFF_THREADS:-8}
lock=()
if [ -n "${SIGNOFF_LOCK:-}" ]; then
    lock=(flock "$SIGNOFF_LOCK")
fi
mkdir -p "$logs"
status=0
stamp() { echo "$(date -u '+%Y-%m-%d %H:%M:%S') $*" | tee -a "$logs/steps.log"; }

stamp "commit $(git rev-parse HEAD)"
stamp "make signoff"
make signoff TILE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record > "$logs/signoff.log" 2>&1
rc=$?; [ $rc -eq 0 ] || status=1
stamp "make signoff exit $rc"

(
    stamp "make handoff handoff-sdc-check"
    make handoff handoff-sdc-check > "$logs/handoff.log" 2>&1
    rc=$?; stamp "make handoff handoff-sdc-check exit $rc"
    stamp "make analyses top-picture tile-picture"
    make analyses top-picture tile-picture > "$logs/analyses.log" 2>&1
    rc2=$?; stamp "make analyses top-picture tile-picture exit $rc2"
    [ $rc -eq 0 ] && [ $rc2 -eq 0 ]
) &
after=$!

for level in fic_top fic_tile; do
    stamp "signoff run --release $level"
    "${lock[@]}" signoff run -j "$threads" "signoff/$level.toml" --release --out "build/signoff-release/$level" \
        > "$logs/release_$level.log" 2>&1
    rc=$?; [ $rc -eq 0 ] || status=1
    stamp "signoff run --release $level exit $rc: $(tail -1 "$logs/release_$level.log")"
done

wait $after || status=1
stamp "release run exit $status"
exit $status
