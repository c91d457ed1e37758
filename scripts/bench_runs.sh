#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench_runs.sh    Runs of one bench, each with its verdict
# ---------------------------------------------------------------------------

# Settings come from the make include in the environment. SIMULATE holds the
# simulator's command line, FILES its file list and NAME starts every line.
# The runs are read from standard input, one line of plusargs each. A run
# passes on exit 0 with BENCH PASS and no BENCH FAIL or simulator error.

set -u -o pipefail

for setting in NAME TOP FILES WORK SIMULATE SECONDS; do
    [ -n "${!setting:-}" ] || { echo "${NAME:-bench_runs}: FAIL, $setting is not set"; exit 1; }
done
mkdir -p "$WORK"

mapfile -t runs
[ ${#runs[@]} -gt 0 ] || { echo "$NAME: FAIL, no runs given"; exit 1; }

passed=0
failed=()
for plusargs in "${runs[@]}"; do
    run=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
    log=$WORK/run.$run.log
    start=$SECONDS
    timeout "$SECONDS" $SIMULATE -f "$FILES" --top "$TOP" $plusargs > "$log" 2>&1
    status=$?
    elapsed=$((SECONDS - start))
    result=$(grep -h '^BIST result:' "$log" | sed 's/^BIST result: //' | paste -sd ';' - | sed 's/;/; /g')
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL\|^ERROR' "$log"; then
        passed=$((passed + 1))
        echo "$NAME: $run PASS ($elapsed s)${result:+, $result}"
    else
        failed+=("$run")
        reason="exit $status"
        [ $status -eq 124 ] && reason="timed out after $SECONDS s"
        echo "$NAME: $run FAIL ($reason, $elapsed s)${result:+, $result}, see $log"
        grep -h '^BENCH FAIL\|^ERROR' "$log" | head -5
    fi
done

if [ ${#failed[@]} -eq 0 ]; then
    echo "$NAME: PASS, $passed of ${#runs[@]} runs"
    exit 0
fi
echo "$NAME: FAIL, ${#failed[@]} of ${#runs[@]} runs failed (${failed[*]})"
exit 1
