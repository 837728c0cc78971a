#!/bin/bash
# Bench runs with the output cut checks bound in
set -u

if [ $# -lt 4 ]; then
    echo "usage: output_checks.sh WORK INCLUDE RUNS FILE..." >&2
    echo "RUNS holds the plusargs of each run, the runs separated by ';'" >&2
    exit 2
fi
work=$1
include=$2
IFS=';' read -r -a runs <<< "$3"
shift 3
run=${BENCH_RUN:-tools/sim/bench.sh}
threads=${BENCH_THREADS:-1}
limit=${BENCH_TIMEOUT_S:-300}
verilator=${VERILATOR:-verilator}
models=${VERILATOR_MODELS:-}

say() {
    echo "output checks: $*"
}

mkdir -p "$work/sim" "$work/verilator"
total=${#runs[@]}
failed=""
began=$(date +%s)

# Run every bench run in the simulator
for index in "${!runs[@]}"; do
    plusargs=${runs[$index]}
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    say "simulator run $((index + 1)) of $total: $plusargs"
    if BENCH_THREADS=$threads BENCH_TIMEOUT_S=$limit "$run" "$work/sim/$name" x "$plusargs" "$include" "$@" \
        > "$work/sim/$name.log" 2>&1; then
        say "simulator run $((index + 1)) of $total passes"
    else
        say "simulator run $((index + 1)) of $total FAILS: $(grep -m 1 'BENCH FAIL\|ERROR\|sim: FAIL' "$work/sim/$name.log")"
        failed="$failed sim:$name"
    fi
done

# Build the same bench in Verilator, which drops a bind without a target silently
say "building the bench in Verilator (log $work/verilator/build.log)"
if ! "$verilator" --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps -O1 -I"$include" --top-module rpo_tb --Mdir "$work/verilator/obj" -o bench \
    $models "$@" > "$work/verilator/build.log" 2>&1; then
    tail -n 20 "$work/verilator/build.log"
    say "FAIL the bench did not build in Verilator"
    exit 1
fi
if ! grep -q 'u_cut_checks' "$work/verilator/obj/"*.h; then
    say "FAIL Verilator left out the bound checks"
    exit 1
fi

# Run every bench run in Verilator
for index in "${!runs[@]}"; do
    plusargs=${runs[$index]}
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$work/verilator/$name.log"
    say "Verilator run $((index + 1)) of $total: $plusargs"
    status=0
    timeout -k 10 "$limit" "$work/verilator/obj/bench" $plusargs > "$log" 2>&1 || status=$?
    last=$(grep -v '^- \|^[[:space:]]*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        say "Verilator run $((index + 1)) of $total passes"
    else
        if [ $status -eq 124 ] || [ $status -eq 137 ]; then
            say "Verilator run $((index + 1)) of $total FAILS: timed out after $limit s"
        else
            say "Verilator run $((index + 1)) of $total FAILS (exit $status): $(grep -m 1 'BENCH FAIL\|%Error' "$log")"
        fi
        failed="$failed verilator:$name"
    fi
done

# Summary
seconds=$(($(date +%s) - began))
if [ -n "$failed" ]; then
    say "FAIL in$failed, after $seconds s"
    exit 1
fi
say "PASS, $total runs in each simulator, after $seconds s"
