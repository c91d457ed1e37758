#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift_sdf.sh    Scan shift of the final netlist with routed delays
# ---------------------------------------------------------------------------

# Settings come from checks.mk in the environment. SIMULATE_<corner> holds
# the simulator's command line with that corner's SDF and timing-check
# report, SDF_<corner> and PICK_<corner> the SDF and the delays it takes.

set -u -o pipefail

for setting in NAME NETLIST WORK LIBERTY CHAINS FILES MODELS DEF PHYSICAL SCOPE CORNERS SECONDS; do
    [ -n "${!setting:-}" ] || { echo "${NAME:-scan_shift_sdf}: FAIL, $setting is not set"; exit 1; }
done
for corner in $CORNERS; do
    for setting in SIMULATE_$corner SDF_$corner PICK_$corner; do
        [ -n "${!setting:-}" ] || { echo "$NAME: FAIL, $setting is not set"; exit 1; }
    done
done
mkdir -p "$WORK"
record=$WORK/record.txt
rm -f "$record"

summary() {
    echo "$NAME: $1" | tee -a "$record"
    [ "${1%%,*}" = PASS ]
    exit $?
}

for file in "$NETLIST" "$LIBERTY" "$DEF" $FILES $MODELS; do
    [ -s "$file" ] || summary "FAIL, no $file"
done
for corner in $CORNERS; do
    sdf=SDF_$corner
    [ -s "${!sdf}" ] || summary "FAIL, no $corner SDF at ${!sdf}"
done

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

rm -f "$WORK/scan_chains.svh"
python3 scripts/scan_chains.py --liberty "$LIBERTY" --netlist "$NETLIST" --chains "$CHAINS" \
    --include "$WORK/scan_chains.svh" --report "$WORK/scan_chains.txt" > "$WORK/scan_chains.log" 2>&1
trace_status=$?
grep -h '^scan_chains: \(PASS\|FAIL\)' "$WORK/scan_chains.log"
[ $trace_status -eq 0 ] && [ -s "$WORK/scan_chains.svh" ] \
    || summary "FAIL, the chain trace failed (exit $trace_status), see $WORK/scan_chains.log"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Both corners go side by side
printf '%s\n' $FILES "$NETLIST" > "$WORK/files.f"
for corner in $CORNERS; do
    simulate=SIMULATE_$corner
    log=$WORK/$corner.log
    rm -f "$log" "$log.status" "$WORK/$corner.tchk.txt"
    ( timeout "$SECONDS" ${!simulate} -f "$WORK/files.f" +incdir+"$WORK" --top scan_shift_tb --top scan_strobe \
          > "$log" 2>&1
      echo $? > "$log.status" ) &
done
wait

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

{
    echo "Scan shift of $(basename "$NETLIST") with routed delays, corners $CORNERS"
    echo
    echo "A timing-check message is on a scan path unless it is a setup or hold check on the"
    echo "functional D input of a chain flop (unselected while scan_en is high) or any check"
    echo "of an SRAM macro (on no chain). Those two kinds are accepted and listed below, and"
    echo "every other message fails the run."
} >> "$record"

passed=0
results=""
for corner in $CORNERS; do
    log=$WORK/$corner.log
    sdf=SDF_$corner
    pick=PICK_$corner
    status=$(cat "$log.status" 2>/dev/null || echo 1)
    verdict=PASS

    python3 scripts/delay_checks.py --name "$NAME $corner" --log "$log" --report "$WORK/$corner.tchk.txt" \
        --sdf "${!sdf}" --pick "${!pick}" --scope "$SCOPE" --netlist "$NETLIST" --def "$DEF" \
        --physical "$PHYSICAL" --chains "$WORK/scan_chains.txt" --record "$WORK/$corner.checks.txt" $MODELS \
        || verdict=FAIL
    [ -s "$WORK/$corner.checks.txt" ] || verdict=FAIL

    grep -h '^scan_shift: [0-9]* chains\|^scan_strobe:\|ERROR' "$log" | sed "s/^/$NAME $corner: /"
    shifted=$(grep -c '^scan_shift: chain [0-9]* ok,' "$log")
    settle=$(sed -n 's/^scan_strobe: [0-9]* scan_out changes, the latest \([0-9.]*\) ns .*/\1/p' "$log")
    messages=$(sed -n 's/^timing checks: \([0-9]*\) messages, \([0-9]*\) accepted .*/\1 timing-check messages (\2 accepted)/p' \
               "$WORK/$corner.checks.txt" 2>/dev/null)
    if [ "$status" -eq 124 ]; then
        verdict=FAIL; problem="timed out after $SECONDS s"
    elif [ "$status" -ne 0 ]; then
        verdict=FAIL; problem="simulator exit $status"
    elif ! grep -q '^scan_shift: [0-9]* chains shifted' "$log"; then
        verdict=FAIL; problem="the shift ended early"
    elif [ "$shifted" -ne "$CHAINS" ] || [ -z "$settle" ]; then
        verdict=FAIL; problem="the bench failed"
    elif [ -z "$messages" ]; then
        verdict=FAIL; problem="the timing checks were not judged"
    else
        problem=""
    fi

    settle_text="scan_out settles $settle ns after the rising edge"
    [ -n "$settle" ] || settle_text="scan_out late or never seen"
    result="$corner $verdict, $shifted of $CHAINS chains shifted right, ${messages:-timing checks unread}, $settle_text${problem:+, $problem}"
    echo "$NAME: $result"
    {
        echo
        echo "$corner corner: ${result#$corner }"
        sed "s/^/  /" "$WORK/$corner.checks.txt" 2>/dev/null
        grep -h '^scan_strobe:\|^scan_shift: [0-9]* chains' "$log" | sed "s/^/  /"
    } >> "$record"
    [ "$verdict" = PASS ] && passed=$((passed + 1))
    results="$results${results:+; }$result"
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

echo >> "$record"
total=$(echo $CORNERS | wc -w)
if [ $passed -eq "$total" ]; then
    summary "PASS, $(basename "$NETLIST"), $results"
fi
summary "FAIL, $((total - passed)) of $total corners failed: $results"
