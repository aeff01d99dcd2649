#!/bin/sh
set -u

binary=$1
logs=$2
first=$3
last=$4
step=$5
jobs=${JOBS:-4}
here=$(cd "$(dirname "$0")" && pwd)
case_file="$here/../../../tests/cases/memory/round_trip_sweep.txt"
mkdir -p "$logs"
[ -x "$binary" ] || { echo "FAIL testbench binary $binary missing"; exit 1; }
[ -f "$case_file" ] || { echo "FAIL case file $case_file missing"; exit 1; }

round_trips=$(awk -v first="$first" -v last="$last" -v step="$step" \
    'BEGIN { for (i = 0; first + i * step <= last + step / 2; i++) printf "%.2f\n", first + i * step }')
[ -n "$round_trips" ] || { echo "FAIL no round trip from $first to $last in steps of $step"; exit 1; }

# RUNS
# One simulation per round trip, each training from power-up.
started=$(date +%s)
echo "$round_trips" | xargs -P "$jobs" -I{} sh -c \
    'timeout 600 nice "$1" +case="$2" +round_trip="$3" > "$4/round_trip_$3.log" 2>&1; echo $? > "$4/round_trip_$3.code"' \
    sh "$binary" "$case_file" {} "$logs"
finished=$(date +%s)

# RESULTS
# A round trip passes only on exit status 0, a RESULT PASS line and its own
# table row marked PASS.
passed=0
total=0
failures=""
echo "round_trip_ns  trained  sweeps  training_us  taps  latency  edge_tap  setup_ps  hold_ps  refresh_us  errors  result"
for round_trip in $round_trips; do
    total=$((total + 1))
    log="$logs/round_trip_$round_trip.log"
    code=$(cat "$logs/round_trip_$round_trip.code" 2>/dev/null || echo missing)
    row=$(awk -v value="$round_trip" '$1 == value && NF == 12' "$log" 2>/dev/null)
    if [ -z "$row" ]; then
        echo "$round_trip  no result row (exit $code, see $log)"
    else
        echo "$row"
    fi
    if [ "$code" = 0 ] && grep -q "^RESULT PASS" "$log" && ! grep -q "RESULT FAIL" "$log" \
        && [ "$(echo "$row" | awk '{ print $12 }')" = PASS ]; then
        passed=$((passed + 1))
    else
        failures="$failures $round_trip"
    fi
done

echo "round trips passed $passed of $total in $((finished - started)) s with $jobs jobs"
if [ $passed -ne $total ]; then
    echo "FAIL at$failures"
    exit 1
fi
echo "PASS"
