#!/bin/bash
# Whole-hierarchy gate-level simulation
set -u

if [ $# -lt 6 ]; then
    echo "usage: hier_sim.sh WORK TOP_NETLIST PARTITION_NETLIST TESTS STARTS BENCH_FILE..." >&2
    exit 2
fi
work=$1
top_netlist=$2
partition_netlist=$3
tests=$4
starts=$5
shift 5
run=${BENCH_RUN:-tools/sim/bench.sh}
include=${BENCH_INCLUDE:-rtl}

say() {
    echo "hier-sim: $*"
}

# Copy the netlists first, so that a layout run that rewrites them meanwhile can't mix two builds
mkdir -p "$work"
for netlist in "$top_netlist" "$partition_netlist"; do
    if [ ! -s "$netlist" ]; then
        say "FAIL missing netlist $netlist"
        exit 1
    fi
done
cp "$top_netlist" "$work/top.v"
cp "$partition_netlist" "$work/partition.v"
say "top $top_netlist, sha256 $(sha256sum < "$work/top.v" | cut -c1-12)"
say "partition $partition_netlist, sha256 $(sha256sum < "$work/partition.v" | cut -c1-12)"

# Check that the top places the partition four times and that the partition is one module
placed=$(grep -c '^ *rpo_strip ' "$work/top.v")
modules=$(grep -c '^module ' "$work/partition.v")
if [ "$placed" -ne 4 ] || [ "$modules" -ne 1 ] || ! grep -q '^module rpo_strip ' "$work/partition.v"; then
    say "FAIL the top places $placed partitions and the partition netlist holds $modules modules, expected 4 and 1 (rpo_strip)"
    exit 1
fi

# Run every test from every start, and go on after a failure
total=0
for test in $tests; do
    for start in $starts; do
        total=$((total + 1))
    done
done
index=0
failed=""
began=$(date +%s)
for test in $tests; do
    for start in $starts; do
        index=$((index + 1))
        name="$test.${start//:/}"
        say "run $index of $total: $test from $start"
        if "$run" "$work/$name" "$start" "+test=$test" "$include" "$work/top.v" "$work/partition.v" "$@" \
            > "$work/$name.log" 2>&1; then
            say "run $index of $total passes: $(grep '^\[' "$work/$name/run.log" | tail -n 1)"
        else
            say "run $index of $total FAILS: $(grep -m 1 'BENCH FAIL\|sim: FAIL' "$work/$name.log")"
            failed="$failed $name"
        fi
    done
done

# Summary
seconds=$(($(date +%s) - began))
if [ -n "$failed" ]; then
    say "FAIL in$failed, $(echo $failed | wc -w) of $total runs, after $seconds s"
    exit 1
fi
say "PASS, $total of $total runs, after $seconds s"
