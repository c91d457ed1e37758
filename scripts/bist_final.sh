#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bist_final.sh    Memory BIST of a routed netlist, clean and faulty
# ---------------------------------------------------------------------------

# Settings come from bist.mk in the environment. SIMULATE_<corner> holds the
# simulator's command line with that corner's delays, where @RUN@ stands for
# the run's name, FILES its file list, TOPS the options that name the bench
# and the pin watch as tops, and NOTES the command that picks the
# simulator's summary of annotation and timing checks from a log. PERIOD,
# where set, is the clk_core period in ns that both runs pass to the bench.
# The timing checks are judged on NETLIST with SDF_<corner> and PICK_<corner>,
# the crossings of CONFIG and the clk_core period CHECK_PERIOD of the runs.

set -u -o pipefail

for setting in NAME TOPS FILES WORK CORNERS SECONDS FAULT_MACRO FAULT_BIT FAULT_VALUE NOTES \
               NETLIST LIBERTY CONFIG SCOPE CHECK_PERIOD; do
    [ -n "${!setting:-}" ] || { echo "${NAME:-bist_final}: FAIL, $setting is not set"; exit 1; }
done
for corner in $CORNERS; do
    for setting in SIMULATE_$corner SDF_$corner PICK_$corner; do
        [ -n "${!setting:-}" ] || { echo "$NAME: FAIL, $setting is not set"; exit 1; }
    done
done
[[ "$CHECK_PERIOD" =~ ^[0-9]+(\.[0-9]+)?$ ]] && awk -v p="$CHECK_PERIOD" 'BEGIN { exit !(p > 0) }' \
    || { echo "$NAME: FAIL, clk_core period '$CHECK_PERIOD' is no positive number of ns"; exit 1; }

# D and SCD of the flops fed by a lockup latch are watched in every run
watch=$WORK/pin_watch.sv
python3 scripts/pin_watch.py --netlist "$NETLIST" --liberty "$LIBERTY" --scope "$SCOPE" --output "$watch" \
    | sed "s/^pin-watch: /$NAME: /" || { echo "$NAME: FAIL, no pin watch"; exit 1; }
[ -s "$watch" ] || { echo "$NAME: FAIL, no pin watch"; exit 1; }
files=$WORK/files.watch.f
{ cat "$FILES"; echo "$watch"; } > "$files"

# The bench expects the planted macro to fail, unless EXPECT_MACRO names
# another one for a bad case
EXPECT_MACRO=${EXPECT_MACRO:-$FAULT_MACRO}
clean_args="+test=bist"
fault_args="+test=bist +fault_macro=$FAULT_MACRO +fault_bit=$FAULT_BIT +fault_value=$FAULT_VALUE +bist_fail=$EXPECT_MACRO"

PERIOD=${PERIOD:-}
if [ -n "$PERIOD" ]; then
    [[ "$PERIOD" =~ ^[0-9]+(\.[0-9]+)?$ ]] && awk -v p="$PERIOD" 'BEGIN { exit !(p > 0) }' \
        || { echo "$NAME: FAIL, period '$PERIOD' is no positive number of ns"; exit 1; }
    clean_args="$clean_args +period_ns=$PERIOD"
    fault_args="$fault_args +period_ns=$PERIOD"
    at="at $PERIOD ns"
else
    at="at the bench's default period"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Every corner's clean and fault runs go side by side
for corner in $CORNERS; do
    simulate=SIMULATE_$corner
    for run in clean fault; do
        args=${run}_args
        log=$WORK/$corner.$run.log
        rm -f "$log" "$log.status" "$WORK/$corner.$run.tchk.txt" "$WORK/$corner.$run.watch.txt"
        command=${!simulate}
        ( timeout "$SECONDS" ${command//@RUN@/$run} -f "$files" $TOPS ${!args} \
              +pin_watch="$WORK/$corner.$run.watch.txt" > "$log" 2>&1
          echo $? > "$log.status" ) &
    done
done
wait

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

# Bits set in a hexadecimal BIST_FAIL word, as a list of macro numbers
failing_macros() {
    local word=$((16#$1)) list="" bit
    for bit in $(seq 0 15); do
        (( (word >> bit) & 1 )) && list="$list${list:+, }$bit"
    done
    echo "${list:-none}"
}

# $1 log; sets bench (PASS or the reason it failed) and first, the first
# BIST result line without its label
judge() {
    local log=$1 status
    status=$(cat "$log.status" 2>/dev/null || echo 1)
    first=$(grep -m1 '^BIST result:' "$log" | sed 's/^BIST result: //')
    if [ "$status" -eq 124 ]; then
        bench="timed out after $SECONDS s"
    elif [ "$status" -ne 0 ]; then
        bench="simulator exit $status"
    elif grep -q '^BENCH FAIL\|^ERROR' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
        bench="bench failed"
    else
        bench=PASS
    fi
}

passed=0
total=0
for corner in $CORNERS; do
    clean=$WORK/$corner.clean.log
    fault=$WORK/$corner.fault.log
    clean_bench=FAIL
    fault_bench=FAIL

    judge "$clean"
    total=$((total + 1))
    if [ "$bench" = PASS ] && [[ "$first" =~ ^([0-9]+)\ of\ ([0-9]+)\ macros\ pass,\ BIST_FAIL\ 0000$ ]] \
       && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ]; then
        clean_bench=PASS
        echo "$NAME $corner: clean PASS, ${BASH_REMATCH[1]} of ${BASH_REMATCH[2]} macros pass"
    else
        echo "$NAME $corner: clean FAIL, ${first:-no BIST result} ($bench), see $clean"
        grep -h '^BENCH FAIL\|^ERROR' "$clean" | head -5
    fi

    judge "$fault"
    total=$((total + 1))
    reported=$(echo "$first" | sed -n 's/.*BIST_FAIL \([0-9a-fA-F]*\)$/\1/p')
    macros=$(failing_macros "${reported:-0}")
    if [ "$bench" = PASS ] && [ -n "$reported" ] && [ $((16#$reported)) -eq $((1 << FAULT_MACRO)) ] \
       && [ "$EXPECT_MACRO" = "$FAULT_MACRO" ]; then
        fault_bench=PASS
        echo "$NAME $corner: fault on macro $FAULT_MACRO bit $FAULT_BIT stuck at $FAULT_VALUE, reported macro $macros only, PASS"
    else
        echo "$NAME $corner: fault on macro $FAULT_MACRO bit $FAULT_BIT stuck at $FAULT_VALUE, reported ${reported:+macro }$macros, FAIL ($bench), see $fault"
        grep -h '^BENCH FAIL\|^ERROR' "$fault" | head -5
    fi

    for run in clean fault; do
        eval "$NOTES" "$WORK/$corner.$run.log" | sed "s/^/$NAME $corner: $run: /"
    done

    # A run passes on its bench verdict and on timing checks of accepted kinds alone
    sdf=SDF_$corner
    pick=PICK_$corner
    for run in clean fault; do
        python3 scripts/bist_checks.py --name "$NAME $corner" --run $run --log "$WORK/$corner.$run.log" \
            --report "$WORK/$corner.$run.tchk.txt" --sdf "${!sdf}" --pick "${!pick}" --scope "$SCOPE" \
            --netlist "$NETLIST" --liberty "$LIBERTY" --config "$CONFIG" --period "$CHECK_PERIOD" \
            --watch "$WORK/$corner.$run.watch.txt" --record "$WORK/$corner.$run.checks.txt"
        timing=$?
        verdict=${run}_bench
        [ $timing -eq 0 ] && [ "${!verdict}" = PASS ] && passed=$((passed + 1))
    done
done

if [ $passed -eq $total ]; then
    echo "$NAME: PASS, $passed of $total runs $at"
    exit 0
fi
echo "$NAME: FAIL, $((total - passed)) of $total runs failed $at"
exit 1
