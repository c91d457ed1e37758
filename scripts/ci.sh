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
declare -A step_pids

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

# sign-off verdict line must be the one given. The sign-off's fault
# commands must make the patched copy again, so ECO_SRC_READY stays behind.
signoff_step() {
    local verdict=$1
    shift
    env -u ECO_SRC_READY signoff run "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF $verdict "
}

# The grade's synthesis, then its constraints and taps on that netlist
grade_early() {
    make grade-synth GRADE_THREADS=4 \
        && signoff_step PARTIAL signoff/segment_fitter_160.toml \
            --early build/grade160/flow/synth/segment_fitter.v --out build/signoff/grade_early
}

# The grade's function sign-off, which reads the design file of the grade-src
# step, so that it needs no make call beside the grade's synthesis
grade_function() {
    signoff_step PARTIAL signoff/segment_fitter_160.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/signoff/grade_function
}

# With ECO_SRC_READY=1 the make must refuse a repaired copy that is not
# there, and make none
repair_ready_bad() {
    local case=build/checks/cases/repair_ready log=build/checks/cases/repair_ready.log
    rm -rf $case; mkdir -p $case
    if make repair-src ECO_SRC_READY=1 REPAIR=$case > $log 2>&1; then
        cat $log; echo "repair-src-ready-bad: the make read a patched copy that is not there"; return 1
    fi
    cat $log
    grep -q "^repair-src: FAIL, the patched copy in $case/src is missing or older than its sources" $log \
        && [ -z "$(ls -A $case)" ]
}

# The compact derivative's synthesis to placement, then its constraints and
# taps on the placed DEF
compact_early() {
    make compact-place \
        && signoff_step PARTIAL signoff/segment_fitter_compact.toml \
            --early build/compact/flow/results/ihp-sg13g2/segment_fitter/base/3_place.def --out build/signoff/compact_early
}

# A long step that runs beside the next ones, and is counted at its wait
start_step() {
    local name=$1
    shift
    echo "=== $name (beside the next steps): $*"
    rm -f "build/ci/$name.status"
    (
        start=$SECONDS
        status=0
        "$@" > "build/ci/$name.log" 2>&1 || status=$?
        echo "$status $((SECONDS - start))" > "build/ci/$name.status"
    ) &
    step_pids[$name]=$!
}

wait_step() {
    local name=$1
    local status seconds
    wait "${step_pids[$name]}"
    read -r status seconds < "build/ci/$name.status" || status=missing
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "--- $name: PASS ($seconds s, beside other steps)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        tail -25 "build/ci/$name.log"
        echo "--- $name: FAIL (exit $status, ${seconds:-?} s), log in build/ci/$name.log"
    fi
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

# The patched copy and the reset bench, made once. From here on makes run
# beside other steps, so they read both as made here and never write their
# sums.
step eco-src make eco-src
step eco-src-bad make eco-src-bad
step eco-src-ready-bad make eco-src-ready-bad
step compact-eco-src make compact-eco-src
step compact-eco-src-ready-bad make compact-eco-src-ready-bad
step lp-src make lp-src
step lp-src-ready-bad make lp-src-ready-bad
step repair-src make repair-src
step lp-repair-src make lp-repair-src
step repair-src-ready-bad repair_ready_bad
export ECO_SRC_READY=1

# The patched copy's sign-off runs beside the mutant proofs, which take
# longer and use two cores
start_step eco-function signoff_step PARTIAL eco/segment_fitter_eco.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/eco_function
start_step compact-eco-function signoff_step PARTIAL eco/segment_fitter_compact_eco.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/compact_eco_function
start_step lp-function signoff_step PARTIAL signoff/segment_fitter_lp.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/lp_function
start_step repair-function signoff_step PARTIAL signoff/segment_fitter_compact_repair.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/repair_function
start_step lp-repair-function signoff_step PARTIAL signoff/segment_fitter_lp_repair.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/lp_repair_function
step eco-bench make eco-bench
step eco-bench-bad make eco-bench-bad
step eco-bist-fault make eco-bist-fault
step eco-bist-fault-bad make eco-bist-fault-bad
step eco-ceiling-bad make eco-ceiling-bad
step eco-reset-x-rtl make eco-reset-x-rtl

# Release 1.4's change on its own patched copy
step compact-eco-drop-floor make compact-eco-drop-floor
step compact-eco-drop-floor-bad make compact-eco-drop-floor-bad
step compact-eco-bist-fault make compact-eco-bist-fault
step compact-eco-bist-fault-bad make compact-eco-bist-fault-bad

# The low-power revision against 1.4 in lockstep, and its directed case
step lp-lockstep-short make lp-lockstep-short
step lp-lockstep-bad make lp-lockstep-bad
step lp-drop-floor make lp-drop-floor

# The core-reset repair of 1.4.1 and 1.5.1: the directed case on both copies
# and on both without the RTL repair, their fault benches and 1.5.1 against
# 1.4.1 in lockstep
step repair-core-reset make repair-core-reset
step repair-core-reset-bad make repair-core-reset-bad
step lp-repair-core-reset make lp-repair-core-reset
step lp-repair-core-reset-bad make lp-repair-core-reset-bad
step repair-bist-fault make repair-bist-fault
step lp-repair-bist-fault make lp-repair-bist-fault
step lp-repair-lockstep make lp-repair-lockstep
step lp-power-windows make lp-power-windows
step lp-power-windows-bad make lp-power-windows-bad
step repair-power-windows make repair-power-windows
step repair-power-windows-bad make repair-power-windows-bad

# The 160 MHz grade's checks of the patched copy, then its function
# sign-off, and its synthesis and early sign-off on the synthesized netlist,
# beside the mutant proofs, which share no build file with them
step grade-constraints make grade-constraints
step grade-constraints-bad make grade-constraints-bad
step grade-bist-fault make grade-bist-fault
step grade-bist-fault-bad make grade-bist-fault-bad
step grade-ring-phases make grade-ring-phases
step grade-ring-phases-bad make grade-ring-phases-bad
step unloaded-read-bad make check-unloaded-read-bad
step grade-src make grade-src
start_step grade-function grade_function
start_step grade-early grade_early
step mutant-proofs make prove-mutants
wait_step eco-function
wait_step compact-eco-function
wait_step lp-function
wait_step repair-function
wait_step lp-repair-function
wait_step grade-function
wait_step grade-early

# ---------------------------------------------------------------------------
# Synthesis to placement
# ---------------------------------------------------------------------------

step flow make flow-ci

# The final layout of 1.1, whose pins the compact derivative takes: 1.0.1
# from placement to its final layout, then the ECO
step eco-final make eco-final

# The compact derivative's layout and early sign-off beside the checks of
# the placed 1.0.1 layout, which share no build file with them
start_step compact-early compact_early
step floorplan-bad make check-floorplan-bad
step equivalence make equivalence
step equivalence-bad make equivalence-bad
step early signoff_step PARTIAL signoff/segment_fitter.toml \
    --early build/flow/results/ihp-sg13g2/segment_fitter/base/3_place.def --out build/signoff/early
step scan-shift make check-scan-shift NETLIST_STAGE=place
step scan-shift-bad make check-scan-shift-bad NETLIST_STAGE=place
wait_step compact-early
step compact-floorplan make compact-check-floorplan
step compact-floorplan-bad make compact-check-floorplan-bad
step compact-spares-bad make compact-spares-bad

# The low-power revision placed on the compact base's outline and pins
step lp-place make lp-place
step lp-floorplan make lp-check-floorplan
step repair-place make repair-block-place
step repair-floorplan make repair-block-check-floorplan
step lp-repair-place make lp-repair-block-place
step lp-repair-floorplan make lp-repair-block-check-floorplan

# Release 1.5.1 from placement to its final layout, which must equal that of
# run R32 byte for byte, then its views and the routed BIST at both corners
step lp-repair-final make lp-repair-block-final
step lp-repair-final-def sha256sum --check --strict runs/final_defs_v1_5_1.sha256
step lp-repair-views make lp-repair-block-views
step lp-repair-bist-final make lp-repair-block-bist-final

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

echo "ci: $passed passed, $failed failed${failed_steps:+ (${failed_steps[*]})}"
[ "$failed" -eq 0 ]
