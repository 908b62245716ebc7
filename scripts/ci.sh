#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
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

# A step whose miss signoff/pending lists under its key is counted as
# listed, not passed, and its output stays in the log.
listed_step() {
    local key=$1
    shift
    local name=$1
    shift
    local started=$SECONDS
    echo "=== step: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== pass: $name ($((SECONDS - started)) s)"
    elif grep -q "^$key " signoff/pending; then
        listed=$((listed + 1))
        echo "=== LISTED: $name misses, open as $key in signoff/pending ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== FAIL: $name ($((SECONDS - started)) s)"
    fi
}

step "reference model tests"          make model-test
step "sign-off lock, design, bench, mutants, coverage" make signoff-bench
step "four-state reset check"         make xcheck
step "return rate with results on few lanes" make result-lanes
step "port budgets against the documents" make budget-check

for level in a2a_slice a2a_top; do
    step "$level layout to final"     make $level.final
    step "$level layout targets"      make $level.check
    step "$level routed figures"      make $level.final-check
    listed_step "hold-buffers-$level" "$level hold buffers" make $level.hold-check
    step "$level power and drop at the workload" make $level.ir-check
    step "$level early sign-off"      make $level.early
    listed_step "equiv-$level" "$level equivalence" make $level.equiv
    step "$level scan shift"          make $level.scanshift
done

step "flat timing across both levels" make flat-check

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
