#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# prove_mutants.sh    Proofs behind the surviving fit engine mutants
# ---------------------------------------------------------------------------

# Each mutant is proved at both engines. A proof passes only on sby's PASS.
# The bad cases must end in FAIL with a counterexample from the reset, since
# a proof that cannot fail proves nothing. The reach points must all be hit.

set -u -o pipefail

OUT=${OUT:-build/formal}
JOBS=${JOBS:-2}
SBY_FILE=tests/formal/engine_mutants.sby
PREFIX=$OUT/engine_mutants
PROOFS="m24_e0 m24_e1 m96_e0 m96_e1 m109_e0 m109_e1"
COVERS="cover_e0 cover_e1"

command -v sby > /dev/null || { echo "prove-mutants: FAIL, sby is not installed"; exit 1; }
mkdir -p "$OUT"
failures=0

# ---------------------------------------------------------------------------
# Task results
# ---------------------------------------------------------------------------

status_of() {
    local dir=$1
    [ -s "$dir/status" ] || { echo MISSING; return; }
    awk 'NR == 1 { print $1 }' "$dir/status"
}

seconds_of() {
    sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$1/logfile.txt" | tail -1
}

# Steps of the induction window: from the last step it tried to the depth
induction_steps() {
    local dir=$1 depth last
    depth=$(awk '$1 == "depth" { print $2 }' "$dir/config.sby" | tail -1)
    last=$(sed -n 's/.*Trying induction in step \([0-9]*\)\..*/\1/p' "$dir/engine_0/logfile_induction.txt" | tail -1)
    [ -n "$depth" ] && [ -n "$last" ] && echo $((depth - last + 1))
}

failed_step() {
    sed -n 's/.*Checking assertions in step \([0-9]*\)\..*/\1/p' "$1"/engine_0/logfile*.txt | tail -1
}

failed_property() {
    sed -n 's/.*failed assertion [^ ]* at \([^ ]*\).*/\1/p' "$1/logfile.txt" | head -1
}

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

sby -j "$JOBS" -f "$SBY_FILE" --prefix "$PREFIX" $PROOFS > "$OUT/proofs.log" 2>&1

for task in $PROOFS; do
    dir=${PREFIX}_$task
    status=$(status_of "$dir")
    if [ "$status" = PASS ]; then
        steps=$(induction_steps "$dir")
        echo "prove-mutants: $task PASS, k-induction over ${steps:-?} steps ($(( ${steps:-0} / 2 )) clock cycles), $(seconds_of "$dir") s"
    else
        echo "prove-mutants: $task $status, not proved (see $dir/logfile.txt)"
        failures=$((failures + 1))
    fi
done

# ---------------------------------------------------------------------------
# Reach and bad cases
# ---------------------------------------------------------------------------

# A bad case is a bounded run of one property set at engine 1, with the
# bound of mutant 24 moved to bit 10 or with an RTL fault patched into a copy
# of the sources. Both faults need two finished candidates to show, about
# 90 cycles from the reset, so the bound is 240 steps.
BAD_CASES="acc_w_bit_10:bad_m24: decide_while_idle:bad_m96:tests/cases/decide_while_idle.patch start_beside_result:bad_m109:tests/cases/start_beside_result.patch"

prepare_case() {
    local name=$1 patch=$2 work=$OUT/cases/$1
    rm -rf "$work"
    mkdir -p "$work/tests"
    cp -r rtl "$work/rtl"
    cp -r tests/formal "$work/tests/formal"
    [ -z "$patch" ] || patch -s -p1 -d "$work" < "$patch"
}

run_case() {
    local name=$1 task=$2
    (cd "$OUT/cases/$name" && sby -f "$SBY_FILE" --prefix run "$task") > "$OUT/cases/$name/sby.log" 2>&1
}

# The reach runs take one process each and the bad cases one each, so the
# two long bad cases run beside them and the short one after
sby -j "$JOBS" -f "$SBY_FILE" --prefix "$PREFIX" $COVERS > "$OUT/covers.log" 2>&1 &
prepared=""
for entry in $BAD_CASES; do
    IFS=: read -r name task patch <<< "$entry"
    if prepare_case "$name" "$patch"; then
        prepared="$prepared $name"
    else
        echo "prove-mutants: bad case $name FAIL, $patch does not apply"
        failures=$((failures + 1))
    fi
done
for entry in $BAD_CASES; do
    IFS=: read -r name task patch <<< "$entry"
    [[ " $prepared " == *" $name "* ]] || continue
    [ "$name" = acc_w_bit_10 ] && continue
    run_case "$name" "$task" &
done
wait
[[ " $prepared " == *" acc_w_bit_10 "* ]] && run_case acc_w_bit_10 bad_m24

for task in $COVERS; do
    dir=${PREFIX}_$task
    status=$(status_of "$dir")
    reached=$(grep -c "Reached cover statement" "$dir/engine_0/logfile.txt" 2> /dev/null)
    if [ "$status" = PASS ]; then
        echo "prove-mutants: $task PASS, ${reached:-0} points reached, $(seconds_of "$dir") s"
    else
        echo "prove-mutants: $task $status, ${reached:-0} points reached (see $dir/logfile.txt)"
        failures=$((failures + 1))
    fi
done

for entry in $BAD_CASES; do
    IFS=: read -r name task patch <<< "$entry"
    [[ " $prepared " == *" $name "* ]] || continue
    dir=$OUT/cases/$name/run_$task
    status=$(status_of "$dir")
    if [ "$status" = FAIL ]; then
        echo "prove-mutants: bad case $name fails as it must, counterexample in step $(failed_step "$dir") at $(failed_property "$dir"), $(seconds_of "$dir") s"
    else
        echo "prove-mutants: bad case $name FAIL, the proof ended $status on a bad input"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "prove-mutants: FAIL, $failures of the proofs, reach runs and bad cases did not end as required"
    exit 1
fi
echo "prove-mutants: PASS, mutants 24, 96 and 109 proved equivalent at both engines"
