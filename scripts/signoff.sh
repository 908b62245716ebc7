#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, sign-off and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Extra arguments go to each whole sign-off run (--record, for example).
passed=0
failed=0
failures=()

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
listed=0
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

# Layouts and hand-off views
step "layouts to GDS"                 make gds abstract signoff/a2a_top_bumps.toml

# One whole run of the command at a time
for level in a2a_slice a2a_top; do
    step "$level sign-off"            signoff run signoff/$level.toml "$@"
done

# Own checks
for level in a2a_slice a2a_top; do
    step "$level layout targets"      make $level.check
    step "$level routed figures"      make $level.final-check
    listed_step "hold-buffers-$level" "$level hold buffers" make $level.hold-check
    step "$level power and drop at the workload" make $level.ir-check
    step "$level equivalence"         make $level.equiv
    step "$level scan shift"          make $level.scanshift
done
step "four-state reset check"         make xcheck
step "port budgets against the documents" make budget-check
step "macro-grid vias on the SRAM bars" make macro-vias-check
step "flat timing across both levels" make flat-check

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
