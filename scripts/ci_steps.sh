#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the count
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=""

for step in "$@"; do
    log="build/ci/${step}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failed_steps="$failed_steps $step"
    fi
    echo "$status $step ($(( $(date +%s) - start )) s)"
    if [ "$status" = FAIL ]; then
        tail -n 40 "$log" | sed 's/^/    /'
    fi
done

echo
[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
