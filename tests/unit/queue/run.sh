#!/usr/bin/env bash
# ==========================================================================
# run.sh    Build and run the queue manager unit testbench
# ==========================================================================

set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"

# Output folder and seed
out="${BUILD_DIR:-$repo/build/unit/queue}"
seed="${QUEUE_TEST_SEED:-1}"

sources=(
    "$repo/models/fakeram_256x64.v"
    "$repo/rtl/dsch_sram_1p.sv"
    "$repo/rtl/dsch_queue_free.sv"
    "$repo/rtl/dsch_queue_lines.sv"
    "$repo/rtl/dsch_queue_peek.sv"
    "$repo/rtl/dsch_queue.sv"
    "$here/tb_queue.sv"
)

# Tests named on the command line, all by default
tests=("$@")
if [ "${#tests[@]}" -eq 0 ]; then
    tests=(random single_flow in_a_row class1 couple empty_flows growth growth_two bank_load peek_rate limits full_pool same_cycle reset intake_rate)
fi

# One build, one simulation per test
mkdir -p "$out"
verilator --binary --timing --assert -O2 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_queue -GSEED="$seed" \
    -Mdir "$out/obj" -o tb_queue "${sources[@]}" > "$out/build.log" 2>&1 \
    || { echo "build failed, see $out/build.log"; exit 1; }

passed=0
failed=0

for test in "${tests[@]}"; do
    log="$out/$test.log"
    start=$(date +%s.%N)
    if timeout 60 "$out/obj/tb_queue" +test="$test" +verilator+seed+"$seed" > "$log" 2>&1 \
        && grep -q "^PASS $test" "$log"; then
        status=pass
        passed=$((passed + 1))
    else
        status=fail
        failed=$((failed + 1))
    fi
    seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")

    echo "== $test: $status in $seconds s"
    grep -E "^(ERROR|DUTY|RATE|INDIRECT|COUNT|PEEKS|FAIL)|Assertion failed|%Error" "$log" | head -12 | sed 's/^/   /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
