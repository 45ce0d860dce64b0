#!/usr/bin/env bash
# ==========================================================================
# run.sh   Row bench from power-up and random starts
# ==========================================================================

# --revision REV takes the RTL of that commit instead of the working
# tree's, with this checkout's bench and harness.

set -u
cd "$(dirname "$0")/../.."

revision=
jobs=4
while [ $# -gt 0 ]; do
    case $1 in
        --revision) revision=${2:-}; shift 2 ;;
        -j)         jobs=${2:-}; shift 2 ;;
        *)          echo "FAIL: unknown argument $1"; exit 2 ;;
    esac
done

work=build/reset_tests/${revision:-tree}
binary=$work/obj/omp_row_start
mkdir -p "$work"

# --------------------------------------------------------------------------
# Starts
# --------------------------------------------------------------------------

# Each start is a name and its plusargs. With +power_up both resets are low
# from time zero, and otherwise they fall 1 ns into the run. The harness
# sets the release registers and the rst_n synchronizer flops of every
# instance by +start_release and +start_sync, and the random reset option
# sets every other register to 0, to 1, or at random from a seed.
starts=(
    "zeros           +verilator+rand+reset+0 +power_up"
    "ones            +verilator+rand+reset+1 +power_up"
    "release_low     +verilator+rand+reset+1 +power_up +start_release=0 +start_sync=0"
    "sync_low        +verilator+rand+reset+1 +power_up +start_release=1 +start_sync=0"
)
for seed in 1 2 3 4 5; do
    starts+=("seed$seed           +verilator+rand+reset+2 +verilator+seed+$seed")
    starts+=("seed${seed}_power_up  +verilator+rand+reset+2 +verilator+seed+$seed +power_up")
done

# Bench runs from each start: every register after reset, the queue, drops
# and credits, and the pass-through, about one second together.
tests=(ahb credits passthru)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

root=.
if [ -n "$revision" ]; then
    root=$work/checkout
    rm -rf "$root"
    mkdir -p "$root"
    git archive "$revision" rtl designs | tar -x -C "$root" || {
        echo "FAIL: cannot read the RTL of $revision"
        exit 2
    }
fi

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + name for name in json.load(open(sys.argv[1]))['files']))" \
    "$root/designs/omp_row.json" "$root") || { echo "FAIL: cannot read $root/designs/omp_row.json"; exit 2; }

rm -rf "$work/obj"
start=$(date +%s)
# shellcheck disable=SC2086
verilator --cc --exe --build --timing --vpi -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module omp_row_tb -Mdir "$work/obj" -o omp_row_start \
    tests/reset/start_state.vlt tests/mutants/cell_models.sv $files tb/omp_row_tb.sv \
    tests/reset/start_state.cpp > "$work/build.log" 2>&1 || {
    echo "FAIL: build, log $work/build.log"
    exit 2
}
echo "built on ${revision:-the working tree} in $(( $(date +%s) - start )) s"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

passed=0
failed=0
start=$(date +%s)
for entry in "${starts[@]}"; do
    read -r name plusargs <<< "$entry"
    for test in "${tests[@]}"; do
        log=$work/$name.$test.txt
        # shellcheck disable=SC2086
        timeout 120 "$binary" +test=$test $plusargs > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            reason=$(grep -m 1 "BENCH FAIL" "$log" || tail -n 1 "$log")
            echo "FAIL $name test=$test (exit $status): $reason"
        fi
    done
done

echo "reset tests: $passed of $((passed + failed)) runs passed in $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
