#!/bin/sh
# Testbench run in the simulator
set -eu

if [ $# -lt 5 ]; then
    echo "usage: bench.sh WORK START PLUSARGS INCLUDE FILE..." >&2
    echo "START is x, zeros, ones or random:SEED, the state of the cells' flops at time 0" >&2
    exit 2
fi
work=$1
start=$2
plusargs=$3
include=$4
shift 4
sim=${SIM:-poppy}
top=${BENCH_TOP:-rpo_tb}
threads=${BENCH_THREADS:-1}
limit=${BENCH_TIMEOUT_S:-600}
mkdir -p "$work"

# Read the kit models in place
. "$(dirname "$0")/kit_models.sh"

# Start the cells' flops unknown, at a constant or at random
case $start in
    x) initial="" ;;
    zeros) initial="-initreg 0" ;;
    ones) initial="-initreg 1" ;;
    random:*) initial="-initreg $start" ;;
    *)
        echo "sim: FAIL unknown start $start"
        exit 1
        ;;
esac

# Run in four states under a time limit
echo "sim: $top $plusargs from $start, log $work/run.log"
status=0
timeout -k 10 "$limit" $sim sim -nospecify +define+FUNCTIONAL $initial -I "$include" --timescale 1ns/1ps \
    --top "$top" --threads "$threads" --build-threads "$threads" --seed 1 --stop-after-errors 1 \
    $models "$@" $plusargs > "$work/run.log" 2>&1 || status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "sim: FAIL timed out after $limit s"
    exit 1
fi

# Pass on exit 0 with the bench's pass as the last line and no error before it
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | tail -n 1 || true)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|error:' "$work/run.log"; then
    grep '^\[' "$work/run.log" | tail -n 1 || true
    echo "sim: PASS"
else
    grep -m 5 'BENCH FAIL\|^ERROR\|error:' "$work/run.log" || true
    echo "sim: FAIL (exit $status)"
    exit 1
fi
