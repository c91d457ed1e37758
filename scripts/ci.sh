#!/bin/bash
# ---------------------------------------------------------------------------
# ci.sh    Landing checks of the block, with a pass count
# ---------------------------------------------------------------------------

# Every step runs even after a failure, so that one report lists them all.
# A step passes only on exit 0 and, where it prints a verdict, on the
# verdict that it must give.

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        tail -25 "$log"
        echo "--- $name: FAIL ($((SECONDS - start)) s), log in $log"
    fi
}

# sign-off verdict line must be the one given
signoff_step() {
    local verdict=$1
    shift
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF $verdict "
}

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

step function signoff_step PARTIAL signoff/segment_fitter.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/function
step reset-x make check-reset-x
step reset-x-bad make check-reset-x-bad
step engines make check-engines
step engines-bad make check-engines-bad
step latency make check-latency
step latency-bad make check-latency-bad
step bist-fault make check-bist-fault
step bist-fault-bad make check-bist-fault-bad
step mutant-proofs make prove-mutants

# ---------------------------------------------------------------------------
# Synthesis to placement
# ---------------------------------------------------------------------------

step flow make flow-ci
step floorplan-bad make check-floorplan-bad
step equivalence make equivalence
step equivalence-bad make equivalence-bad
step early signoff_step PARTIAL signoff/segment_fitter.toml \
    --early build/flow/results/ihp-sg13g2/segment_fitter/base/3_place.def --out build/signoff/early
step scan-shift make check-scan-shift NETLIST_STAGE=place
step scan-shift-bad make check-scan-shift-bad NETLIST_STAGE=place

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

echo "ci: $passed passed, $failed failed${failed_steps:+ (${failed_steps[*]})}"
[ "$failed" -eq 0 ]
