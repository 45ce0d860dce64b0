#!/usr/bin/env bash
# ==========================================================================
# run.sh   Directed tests of the block 2.0 survivors
# ==========================================================================

# Each test must pass on the working tree's RTL and fail on a copy of it
# with its mutant's edit applied. Arguments pick tests by name.

set -u
cd "$(dirname "$0")/../.."

work=build/mutant_tests
mutants=tests/cases/mutants/block-2.0
mutants_now=tests/cases/mutants/block-2.1
jobs=4
mkdir -p "$work"

# --------------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------------

# name, mutant file, RTL files the harness takes (all for the whole block)
declare -A mutant_of=(
    [residual_reset]="$mutants/03.json $mutants_now/03.json"
    [refit_saturation]="$mutants/31.json $mutants_now/30.json"
)
declare -A rtl_of=(
    [residual_reset]=all
    [refit_saturation]="rtl/omp_clock_gate.sv rtl/omp_sram_64x64.sv rtl/omp_residual.sv rtl/omp_refit.sv"
)

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(residual_reset refit_saturation)
fi

# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------

# Writes the RTL with a mutant's edit under a folder, by the same edit code
# as the equivalence proof, so that both read one mutant file alike. The
# revision's file list goes with it, since files are added over releases.
write_mutant() {
    python3 - "$1" "$2" <<'PYTHON'
import json
import os
import sys
sys.path.insert(0, "scripts")
from mutant_proof import DESIGN, apply_edits, read_mutant, read_revision

mutant = read_mutant(sys.argv[1])
design, sources = read_revision(mutant["revision"])
files = dict(apply_edits(mutant, sources))
files[DESIGN] = json.dumps(design, indent=2) + "\n"
for name, text in files.items():
    path = os.path.join(sys.argv[2], name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
PYTHON
}

# design files listed under a root folder
design_files() {
    python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1] + '/designs/omp.json'))['files']))" "$1"
}

# build and run one harness on the RTL under a root folder
simulate() {
    local name=$1 root=$2 folder=$3
    local list=${rtl_of[$name]}
    if [ "$list" = all ]; then
        list=$(design_files "$root")
    fi
    local sources=()
    for file in $list; do
        sources+=("$root/$file")
    done
    rm -rf "$folder"
    mkdir -p "$folder"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${name}_tb" -Mdir "$folder/obj" \
        tests/mutants/cell_models.sv "${sources[@]}" "tests/mutants/${name}_tb.sv" \
        > "$folder/build.log" 2>&1 || { echo "FAIL $name: build on $root, log $folder/build.log"; return 2; }
    "$folder/obj/V${name}_tb" > "$folder/run.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|target)|%Fatal" "$folder/run.log" | sed "s|^|    |"
    [ $status -eq 0 ] && grep -q "^PASS $name" "$folder/run.log"
}

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

failed=0
for name in "${tests[@]}"; do
    if [ -z "${mutant_of[$name]:-}" ]; then
        echo "FAIL $name: no such test"
        failed=$((failed + 1))
        continue
    fi

    echo "$name on the RTL"
    simulate "$name" . "$work/$name/original"
    status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL $name: fails on the RTL"
        failed=$((failed + 1))
        continue
    fi

    for file in ${mutant_of[$name]}; do
        label=$(basename "$(dirname "$file")")_$(basename "$file" .json)
        copy=$work/$name/$label/mutant_rtl
        rm -rf "$copy"
        if ! write_mutant "$file" "$copy"; then
            echo "FAIL $name: cannot apply $file"
            failed=$((failed + 1))
            continue 2
        fi
        echo "$name on the RTL with $file"
        simulate "$name" "$copy" "$work/$name/$label/mutant"
        status=$?
        if [ $status -eq 0 ]; then
            echo "FAIL $name: passes on the mutant of $file"
            failed=$((failed + 1))
            continue 2
        elif [ $status -eq 2 ]; then
            failed=$((failed + 1))
            continue 2
        fi
    done
    echo "PASS $name: passes on the RTL and catches the mutants"
done

echo "mutant tests: $((${#tests[@]} - failed)) of ${#tests[@]} passed"
[ $failed -eq 0 ]
