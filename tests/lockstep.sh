#!/bin/bash
# Lockstep runs of the RTL beside release 1.1
set -u

if [ $# -lt 5 ] || [ "$4" != "--" ]; then
    echo "usage: lockstep.sh WORK INCLUDE RELEASE_LIST -- BENCH FILE..." >&2
    echo "RELEASE_LIST is the file list that the release script wrote; the bench comes first after --" >&2
    exit 2
fi
work=$1
include=$2
release_list=$3
shift 4
run=${LOCKSTEP_RUN:-tools/sim/lockstep.sh}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
unknown_seeds=${LOCKSTEP_UNKNOWN_SEEDS:-}
window_runs=${LOCKSTEP_WINDOW_RUNS:-}
frames=${LOCKSTEP_FRAMES:-30}
extra=${LOCKSTEP_PLUSARGS:-}

say() {
    echo "lockstep: $*"
}

# Refuse empty inputs
if [ ! -s "$release_list" ]; then
    say "FAIL the release file list $release_list is missing or empty"
    exit 1
fi
mapfile -t release_files < "$release_list"
for file in "${release_files[@]}" "$@"; do
    if [ ! -s "$file" ]; then
        say "FAIL missing source $file"
        exit 1
    fi
done
if [ $# -lt 2 ]; then
    say "FAIL no current RTL files given"
    exit 1
fi
if [ -z "$seeds" ]; then
    say "FAIL no seeds given"
    exit 1
fi
say "$(($# - 1)) current files, ${#release_files[@]} release files, seeds $seeds${window_runs:+, window runs $window_runs}, $frames random frames each"

# Run every seed
mkdir -p "$work"
began=$(date +%s)
passed=0
failed=""
first_failure=""
cycles=0
comparisons=0
frames_in=0
frames_out=0
done_pulses=0
for entry in $seeds $window_runs; do
    seed=${entry%%:*}
    window=""
    if [ "$entry" != "$seed" ]; then
        window=${entry#*:}
    fi
    plusargs="+frames=$frames${extra:+ $extra}"
    case " $unknown_seeds " in
        *" $seed "*) plusargs="$plusargs +idle_unknown" ;;
    esac
    started=$(date +%s)
    LOCKSTEP_WINDOW=$window "$run" "$work/seed_$seed" "$seed" "$plusargs" "$include" "${release_files[@]}" "$@" \
        | tee "$work/seed_$seed.log"
    status=${PIPESTATUS[0]}
    verdict=$(tail -n 1 "$work/seed_$seed.log")
    seconds=$(($(date +%s) - started))
    if [ "$status" -eq 0 ] && [[ $verdict =~ ^lockstep:\ PASS\ seed\ $seed,\ window\ [0-9]+,\ ([0-9]+)\ cycles,\ ([0-9]+)\ comparisons.*frames\ in\ ([0-9]+),\ frames\ out\ ([0-9]+),\ stat_done\ ([0-9]+)$ ]]; then
        passed=$((passed + 1))
        cycles=$((cycles + BASH_REMATCH[1]))
        comparisons=$((comparisons + BASH_REMATCH[2]))
        frames_in=$((frames_in + BASH_REMATCH[3]))
        frames_out=$((frames_out + BASH_REMATCH[4]))
        done_pulses=$((done_pulses + BASH_REMATCH[5]))
        say "seed $seed passes in $seconds s"
    else
        failed="$failed $seed"
        if [ -z "$first_failure" ]; then
            first_failure=${verdict#lockstep: }
            [ -n "$first_failure" ] || first_failure="seed $seed gave no verdict (exit $status)"
        fi
        say "seed $seed fails in $seconds s (exit $status)"
    fi
done

# Give the verdict
seconds=$(($(date +%s) - began))
if [ -n "$failed" ]; then
    say "FAIL in seeds$failed of $seeds${window_runs:+ $window_runs} after $seconds s; first: $first_failure"
    exit 1
fi
if [ "$passed" -eq 0 ] || [ "$comparisons" -eq 0 ] || [ "$frames_in" -eq 0 ] || [ "$done_pulses" -eq 0 ]; then
    say "FAIL $passed runs passed with $comparisons comparisons, $frames_in frames in and $done_pulses stat_done pulses"
    exit 1
fi
say "PASS $passed seeds ($seeds${window_runs:+ $window_runs}), $cycles cycles, $comparisons comparisons, frames in $frames_in, frames out $frames_out, stat_done $done_pulses, after $seconds s"
