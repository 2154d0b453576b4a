#!/bin/bash
# Runs each named make target in turn and closes with a count of them.
# Every target runs even after a failure, so one landing shows every miss.
passed=0
failed=0
missed=()
for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        missed+=("$target")
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
done
[ ${#missed[@]} -eq 0 ] || echo "failed targets: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
