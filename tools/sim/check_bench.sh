#!/bin/sh
# Self-checking bench run in the simulator
set -eu

if [ $# -lt 6 ]; then
    echo "usage: check_bench.sh WORK TOP PREFIX PLUSARGS INCLUDE FILE..." >&2
    echo "The bench prints its progress as 'PREFIX: ...' and ends on 'PREFIX: PASS' or 'PREFIX: FAIL'" >&2
    exit 2
fi
work=$1
top=$2
prefix=$3
plusargs=$4
include=$5
shift 5
sim=${SIM:-poppy}
threads=${CHECK_THREADS:-1}
seed=${CHECK_SEED:-1}
limit=${CHECK_TIMEOUT_S:-300}
window=${CHECK_WINDOW:-}
mkdir -p "$work"
rm -f "$work/run.log" "$work/status"

# Read the kit models in place
. "$(dirname "$0")/kit_models.sh"

# Build at another window where one is given
defines="+define+FUNCTIONAL"
if [ -n "$window" ]; then
    defines="$defines +define+RPO_WINDOW=$window"
fi

# Run in four states from unknown flops under a time limit, showing the bench's progress lines as they come
echo "sim: $top $plusargs${window:+ at window $window}, log $work/run.log"
{
    status=0
    timeout -k 10 "$limit" $sim sim -nospecify $defines -I "$include" --timescale 1ns/1ps \
        --top "$top" --threads "$threads" --build-threads "$threads" --seed "$seed" --stop-after-errors 1 \
        $models "$@" $plusargs 2>&1 || status=$?
    echo "$status" > "$work/status"
} | tee "$work/run.log" | grep --line-buffered "^$prefix: " | grep --line-buffered -v "^$prefix: \(PASS\|FAIL\)" || true
status=$(cat "$work/status" 2>/dev/null || echo missing)
if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "$prefix: FAIL timed out after $limit s"
    exit 1
fi

# Pass on exit 0 with the bench's pass as the last line and no error before it
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | tail -n 1 || true)
verdict=$(grep "^$prefix: \(PASS\|FAIL\)" "$work/run.log" | tail -n 1 || true)
if [ "$status" = 0 ] && [ "${last#"$prefix: PASS"}" != "$last" ] && [ "$verdict" = "$last" ] \
    && ! grep -q "^$prefix: FAIL\|^ERROR\|error:\|Error" "$work/run.log"; then
    echo "$last"
    exit 0
fi
grep -m 5 '^ERROR\|error:\|Error' "$work/run.log" || true
if [ -n "$verdict" ] && [ "${verdict#"$prefix: FAIL"}" != "$verdict" ]; then
    echo "$verdict"
else
    echo "$prefix: FAIL the run ended without a verdict (exit $status)"
fi
exit 1
