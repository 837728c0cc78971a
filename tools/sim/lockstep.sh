#!/bin/sh
# Lockstep bench run in the simulator
set -eu

if [ $# -lt 5 ]; then
    echo "usage: lockstep.sh WORK SEED PLUSARGS INCLUDE FILE..." >&2
    exit 2
fi
work=$1
seed=$2
plusargs=$3
include=$4
shift 4
sim=${SIM:-poppy}
top=${LOCKSTEP_TOP:-lockstep_tb}
threads=${LOCKSTEP_THREADS:-1}
window=${LOCKSTEP_WINDOW:-}
limit=${LOCKSTEP_TIMEOUT_S:-600}
mkdir -p "$work"
rm -f "$work/run.log" "$work/status"

# Read the kit models in place
. "$(dirname "$0")/kit_models.sh"

# Build at another window where one is given
defines="+define+FUNCTIONAL"
if [ -n "$window" ]; then
    defines="$defines +define+RPO_WINDOW=$window"
fi

# Run from unknown flops under a time limit, showing the bench's progress lines as they come
echo "sim: $top seed $seed $plusargs${window:+ at window $window}, log $work/run.log"
{
    status=0
    timeout -k 10 "$limit" $sim sim -nospecify $defines -I "$include" --timescale 1ns/1ps \
        --top "$top" --threads "$threads" --build-threads "$threads" --seed "$seed" --stop-after-errors 1 \
        $models "$@" "+seed=$seed" $plusargs 2>&1 || status=$?
    echo "$status" > "$work/status"
} | tee "$work/run.log" | grep --line-buffered '^lockstep: ' | grep --line-buffered -v '^lockstep: \(PASS\|FAIL\)' || true
status=$(cat "$work/status" 2>/dev/null || echo missing)
if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "lockstep: FAIL timed out after $limit s (seed $seed)"
    exit 1
fi

# Pass on exit 0 with the bench's pass as the last line and no error before it
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | tail -n 1 || true)
verdict=$(grep '^lockstep: \(PASS\|FAIL\)' "$work/run.log" | tail -n 1 || true)
if [ "$status" = 0 ] && [ "${last#lockstep: PASS}" != "$last" ] && [ "$verdict" = "$last" ] \
    && ! grep -q '^lockstep: FAIL\|^ERROR\|error:\|Error' "$work/run.log"; then
    echo "$last"
    exit 0
fi
grep -m 5 '^ERROR\|error:\|Error' "$work/run.log" || true
if [ -n "$verdict" ] && [ "${verdict#lockstep: FAIL}" != "$verdict" ]; then
    echo "$verdict"
else
    echo "lockstep: FAIL the run ended without a verdict (exit $status, seed $seed)"
fi
exit 1
