#!/usr/bin/env bash
# ==========================================================================
# run.sh    Build and run the heap unit testbench
# ==========================================================================

set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"

# Build output, outside the sources
out="${BUILD_DIR:-$repo/build/unit/heap}"
seed="${HEAP_TEST_SEED:-1}"

sources=(
    "$repo/rtl/dsch_heap_pkg.sv"
    "$repo/rtl/dsch_clock_gate.sv"
    "$repo/rtl/dsch_sram_2p.sv"
    "$repo/rtl/dsch_heap_flop_level.sv"
    "$repo/rtl/dsch_heap_ram_level.sv"
    "$repo/rtl/dsch_heap.sv"
    "$repo/rtl/dsch_heap_issue.sv"
    "$repo/models/fakeregfile_32x46.v"
    "$repo/models/fakeregfile_64x64.v"
    "$repo/models/fakeregfile_128x64.v"
    "$repo/models/ICGx1_ASAP7_75t_R.sv"
    "$here/tb_heap.sv"
)

passed=0
failed=0

# Planned and accepted numbers of flop levels
for levels in 6 5; do
    build="$out/flop_levels_$levels"
    mkdir -p "$build"

    verilator --binary --timing --assert -O2 --build-jobs 2 \
        -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_heap -GFLOP_LEVELS="$levels" -GSEED="$seed" \
        -Mdir "$build/obj" -o tb_heap "${sources[@]}" > "$build/build.log" 2>&1 \
        || { echo "build failed with $levels flop levels, see $build/build.log"; failed=$((failed + 1)); continue; }

    start=$(date +%s)
    if "$build/obj/tb_heap" > "$build/run.log" 2>&1; then
        status=pass
        passed=$((passed + 1))
    else
        status=fail
        failed=$((failed + 1))
    fi
    seconds=$(( $(date +%s) - start ))

    echo "== $levels flop levels: $status in ${seconds} s"
    grep -E "^(PASS|FAIL|ERROR)|passed, .* failed|level |^ +[0-9]+ " "$build/run.log" | sed 's/^/   /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
