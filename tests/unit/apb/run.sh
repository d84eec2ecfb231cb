#!/bin/bash
# ==========================================================================
# run.sh    Builds and runs the APB unit testbench
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/apb}
seeds=${SEEDS:-"1 2"}

# Build
# Loops are left rolled and the generated code is compiled at -O1, because
# the default unrolling and -Os spend far longer compiling than the
# simulation takes to run.
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 2 \
    --timescale 1ps/1ps \
    -Wno-ZERODLY \
    --top-module tb_apb \
    --output-split 20000 \
    --unroll-count 1 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    -Mdir "$build" \
    -o tb_apb \
    -f tests/unit/apb/files.f > "$build/build.log"

# Run, one seed for each pair of clock phases
passed=0
failed=0
for seed in $seeds; do
    "$build/tb_apb" +seed="$seed" > "$build/seed_$seed.log" || true
    grep "^tb_apb\|^ERROR" "$build/seed_$seed.log" || true
    if grep -q "seed $seed: PASS" "$build/seed_$seed.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
