#!/bin/sh
# Four-state reset simulation
set -eu

if [ $# -lt 4 ]; then
    echo "usage: four_state.sh WORK INCLUDE TESTBENCH RTL..." >&2
    exit 2
fi
work=$1
include=$2
bench=$3
shift 3
sim=${SIM:-poppy}
mkdir -p "$work"

# Read the kit models in place
. "$(dirname "$0")/kit_models.sh"

# Run in four states from X, one thread, fixed seed
echo "sim: four-state run of $bench, log $work/run.log"
status=0
$sim sim -nospecify +define+FUNCTIONAL -I "$include" --top four_state_tb --threads 1 --seed 1 \
    $models "$@" "$bench" > "$work/run.log" 2>&1 || status=$?
grep '^four-state\|^\[' "$work/run.log" || true

if [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS$' "$work/run.log" && ! grep -q 'FOUR-STATE FAIL' "$work/run.log"; then
    echo "sim: PASS"
else
    grep -i 'error' "$work/run.log" | head -5 || true
    echo "sim: FAIL (exit $status)"
    exit 1
fi
