#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh    Scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------------

# Settings come from checks.mk in the environment. SIMULATE holds the
# simulator's command line, and NAME starts the summary line.

set -u -o pipefail

summary() {
    echo "$NAME: $1"
    [ "${1%%,*}" = PASS ]
    exit $?
}

for setting in NAME NETLIST WORK LIBERTY SRAM_MODELS CHAINS BENCH SIMULATE SECONDS; do
    [ -n "${!setting:-}" ] || { echo "${NAME:-scan_shift}: FAIL, $setting is not set"; exit 1; }
done
mkdir -p "$WORK"
[ -s "$NETLIST" ] || summary "FAIL, no netlist at $NETLIST"
[ -s "$LIBERTY" ] || summary "FAIL, no Liberty at $LIBERTY"
for model in $SRAM_MODELS; do
    [ -s "$model" ] || summary "FAIL, no SRAM model at $model"
done

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

python3 scripts/cell_models.py --liberty "$LIBERTY" --netlist "$NETLIST" --external 'RM_IHPSG13_*' \
    --output "$WORK/cell_models.v" > "$WORK/cell_models.log" 2>&1 \
    || { cat "$WORK/cell_models.log"; summary "FAIL, cell models could not be written"; }
cat "$WORK/cell_models.log"

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

rm -f "$WORK/scan_chains.svh"
python3 scripts/scan_chains.py --liberty "$LIBERTY" --netlist "$NETLIST" --chains "$CHAINS" \
    --include "$WORK/scan_chains.svh" --report "$WORK/scan_chains.txt" > "$WORK/scan_chains.log" 2>&1
trace_status=$?
cat "$WORK/scan_chains.log"
grep -q '^scan_chains: \(PASS\|FAIL\),' "$WORK/scan_chains.log" && [ -s "$WORK/scan_chains.svh" ] \
    || summary "FAIL, the chain trace ended early (exit $trace_status)"

# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------

printf '%s\n' "$WORK/cell_models.v" $SRAM_MODELS "$NETLIST" "$BENCH" > "$WORK/files.f"
timeout "$SECONDS" $SIMULATE -f "$WORK/files.f" +incdir+"$WORK" --top scan_shift_tb > "$WORK/shift.log" 2>&1
sim_status=$?
grep '^scan_shift:\|ERROR' "$WORK/shift.log"

[ $sim_status -eq 124 ] && summary "FAIL, the shift simulation timed out after $SECONDS s"
shifted=$(grep -c '^scan_shift: chain [0-9]* ok,' "$WORK/shift.log")
last=$(grep '^scan_shift: [0-9]* chains shifted' "$WORK/shift.log")
[ -n "$last" ] || summary "FAIL, the shift simulation ended early (exit $sim_status), see $WORK/shift.log"

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

lengths=$(sed -n 's/^scan_chains: .* lengths \([0-9]* to [0-9]*\)$/\1/p' "$WORK/scan_chains.log")
latches=$(sed -n 's/^scan_chains: chain [0-9]*: [0-9]* flops, \([0-9]*\) lockup.*/\1/p' "$WORK/scan_chains.log" \
          | awk '{ sum += $1 } END { print sum + 0 }')
trace_failures=$(grep -c '^scan_chains: FAIL ' "$WORK/scan_chains.log")
detail="$(basename "$NETLIST"), $CHAINS chains of $lengths flops, $latches lockup latches, $shifted of $CHAINS chains shifted right, $trace_failures trace failures"
if [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ] && [ "$shifted" -eq "$CHAINS" ] && [ "$trace_failures" -eq 0 ]; then
    summary "PASS, $detail"
fi
summary "FAIL, $detail"
