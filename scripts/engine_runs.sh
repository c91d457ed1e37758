#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# engine_runs.sh    Testbench runs at one engine count
# ---------------------------------------------------------------------------

# Settings come from checks.mk in the environment. SIMULATE holds the
# simulator's command line with both tops, RUNS the runs' plusargs separated
# by commas, and BENCH_ENGINES, which defaults to ENGINES, the count that the
# testbench is told.

set -u -o pipefail

for setting in NAME ENGINES FILES SIMULATE RUNS WORK TIME_LIMIT; do
    [ -n "${!setting:-}" ] || { echo "${NAME:-engine_runs}: FAIL, $setting is not set"; exit 1; }
done
BENCH_ENGINES=${BENCH_ENGINES:-$ENGINES}
[ -s "$FILES" ] || { echo "$NAME: FAIL, no file list at $FILES"; exit 1; }
mkdir -p "$WORK"

defines="-DENGINES=$ENGINES"
[ "$BENCH_ENGINES" = "$ENGINES" ] || defines="$defines -DBENCH_ENGINES=$BENCH_ENGINES"
label="ENGINES = $ENGINES"
[ "$BENCH_ENGINES" = "$ENGINES" ] || label="$label, testbench told $BENCH_ENGINES"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes on exit 0 with BENCH PASS as its last line, no BENCH FAIL and
# no error, and with the engine count that it was given in both tops
passed=0
total=0
started=$(date +%s.%N)
IFS=',' read -r -a runs <<< "$RUNS"
for plusargs in "${runs[@]}"; do
    total=$((total + 1))
    run=$(echo $plusargs | sed -e 's/+//g' -e 's/ /,/g')
    log="$WORK/engines_${ENGINES}_${BENCH_ENGINES}_$(echo "$run" | tr '=,' '_-').log"
    run_start=$(date +%s.%N)
    timeout "$TIME_LIMIT" $SIMULATE -f "$FILES" $defines $plusargs > "$log" 2>&1
    status=$?
    seconds=$(awk -v from="$run_start" -v to="$(date +%s.%N)" 'BEGIN { print to - from }')

    problem=""
    if [ $status -eq 124 ]; then
        problem="timed out after $TIME_LIMIT s"
    elif ! grep -q "^engine_count: design $ENGINES, testbench $BENCH_ENGINES\$" "$log"; then
        problem="no line 'engine_count: design $ENGINES, testbench $BENCH_ENGINES'"
    elif ! grep -q "^test [a-z_]*, seed [0-9]*, ENGINES = $BENCH_ENGINES\$" "$log"; then
        problem="the testbench did not report ENGINES = $BENCH_ENGINES"
    elif grep -q '^BENCH FAIL\|^ERROR' "$log"; then
        problem=$(grep -m 1 '^BENCH FAIL\|^ERROR' "$log")
    elif [ $status -ne 0 ]; then
        problem="exit $status"
    elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
        problem="the last line is not BENCH PASS"
    fi

    segments=$(sed -n 's/^.*, \([0-9]*\) segments checked$/\1/p' "$log")
    if [ -z "$problem" ]; then
        passed=$((passed + 1))
        printf '%s: %s, %s: PASS, %s segments checked, %.1f s\n' "$NAME" "$label" "$run" "${segments:-no}" "$seconds"
    else
        printf '%s: %s, %s: FAIL, %s, %.1f s, see %s\n' "$NAME" "$label" "$run" "$problem" "$seconds" "$log"
        grep '^BENCH FAIL' "$log" | head -5
    fi
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

seconds=$(awk -v from="$started" -v to="$(date +%s.%N)" 'BEGIN { print to - from }')
if [ "$passed" -eq "$total" ]; then
    printf '%s: %s: PASS, %d of %d runs passed in %.1f s\n' "$NAME" "$label" "$passed" "$total" "$seconds"
    exit 0
fi
printf '%s: %s: FAIL, %d of %d runs passed in %.1f s\n' "$NAME" "$label" "$passed" "$total" "$seconds"
exit 1
