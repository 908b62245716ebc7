#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Each step runs to its end; a failed step does not stop the later ones.
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== step: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== pass: $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== FAIL: $name ($((SECONDS - started)) s)"
    fi
}

step "reference model tests"        make model-test
step "sign-off lock, design, bench" make signoff-bench
step "slice layout to global route" make a2a_slice.grt
step "slice layout targets"         make a2a_slice.check
step "slice early sign-off"         make a2a_slice.early
step "top layout to global route"   make a2a_top.grt
step "top layout targets"           make a2a_top.check
step "top early sign-off"           make a2a_top.early

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
