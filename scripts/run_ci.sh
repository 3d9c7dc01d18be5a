#!/usr/bin/env bash
# Runs each step as its own make goal, so one failure does not hide the others, and closes with
# one line naming the steps passed and failed. STEP_JOBS steps run side by side (default 1), and
# a '::' waits for every step before it. Logs go to STEP_LOGS (default build/ci).
set -uo pipefail

jobs=${STEP_JOBS:-1}
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"
passed=()
failed=()
running=()

# Waits for whichever running step ends first, so a long step does not hold back the ones
# started after it. Steps are reported in the order they end.
finish_one() {
    local pid step start index
    wait -n -p pid
    local status=$?
    for index in "${!running[@]}"; do
        IFS=: read -r _ step start <<< "${running[$index]}"
        if [ "${running[$index]%%:*}" = "$pid" ]; then
            unset 'running[index]'
            running=("${running[@]}")
            break
        fi
    done
    if [ "$status" -eq 0 ]; then
        passed+=("$step")
        verdict=PASS
    else
        failed+=("$step")
        verdict=FAIL
    fi
    printf '%s %s (%d s)\n' "$verdict" "$step" $(( $(date +%s) - start ))
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "$logs/$step.log" | sed 's/^/    /'
    fi
}

drain() {
    local keep=$1
    while [ "${#running[@]}" -gt "$keep" ]; do
        finish_one
    done
}

for step in "$@"; do
    if [ "$step" = "::" ]; then
        drain 0
        continue
    fi
    drain $((jobs - 1))
    make --no-print-directory "$step" > "$logs/$step.log" 2>&1 &
    running+=("$!:$step:$(date +%s)")
done
drain 0

printf '%d passed, %d failed; passed: %s; failed: %s\n' "${#passed[@]}" "${#failed[@]}" \
    "${passed[*]:-none}" "${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
