#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Integration steps with a pass and fail count
# ============================================================================
set -u
mkdir -p build/ci

passed=0
failed=0
missed=()

# Each step runs to its end, so that one failure does not hide the next.
for step in function tile-place early-tile check-tile scan-shift-early top-synth reset-x-early early-top; do
    echo "=== $step"
    start=$SECONDS
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $step ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$step")
        echo "FAIL $step ($((SECONDS - start)) s)"
    fi
    tail -n 25 "build/ci/$step.log"
done

[ ${#missed[@]} -gt 0 ] && echo "failed steps: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
