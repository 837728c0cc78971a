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
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim=${SIM:-poppy}
mkdir -p "$work"

# Kit models in place, the clock gate from the cell library and the SRAMs in their functional form
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
for model in $models; do
    if [ ! -f "$model" ]; then
        echo "sim: FAIL missing kit model $model"
        exit 1
    fi
done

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
