#!/bin/sh
# ==========================================================================
# run.sh    Grant stage and shaper unit tests in Verilator
# ==========================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/grant}
seed=${SEED:-1}
tests="shaper alternate inarow boundary stall stallorder stallmove stallinserts rootob returning headgate edgeroot movedkey rootkey closedroot transitkey case2 expire slow enqueue drops fulltree lookupwait random"

mkdir -p "$build"
cd "$root"

# One binary holds both testbenches; the split keeps both compile jobs busy
verilator --binary --timing -j 2 --output-split 3000 \
    -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
    --top-module tb_unit -Mdir "$build/unit" \
    -f tests/unit/grant/files.f \
    tests/unit/grant/tb_shaper.sv tests/unit/grant/tb_grant.sv tests/unit/grant/tb_unit.sv \
    > "$build/build.log" 2>&1

# Two tests at a time
for test in $tests; do
    echo $test
done | xargs -P 2 -I NAME sh -c "timeout 120 '$build/unit/Vtb_unit' +test=NAME +seed=$seed > '$build/NAME.out' 2>&1 || true"

status=0
for test in $tests; do
    grep -E '^(PASS|FAIL|ERROR|FIGURE)' "$build/$test.out" || true
    if ! grep -q "^PASS $test\$" "$build/$test.out"; then
        echo "== $test: fail in $build/$test.out"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "FAIL grant unit tests"
fi
exit $status
