#!/usr/bin/env bash
# ==========================================================================
# synth_row.sh   Synthesis of omp_row around the hardened omp
# ==========================================================================

set -euo pipefail
out=$1
block_lib=$2
shift 2

platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$out"
gatesyn --top omp_row \
    --lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$block_lib" \
    --lef "$platform/lef/sg13g2_tech.lef" \
    --threads 4 --same-polarity \
    -o "$out/synth.v" "$@"
