#!/usr/bin/env bash
# Runs each continuous-integration step as its own make goal, so one failure
# does not hide the others, and closes with the count of steps passed and failed.
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures+=("$step")
        verdict=FAIL
    fi
    printf '%s %s (%d s)\n' "$verdict" "$step" $(( $(date +%s) - start ))
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "build/ci/$step.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    printf 'failed steps: %s\n' "${failures[*]}"
fi
printf '%d passed, %d failed\n' "$passed" "$failed"
[ "$failed" -eq 0 ]
