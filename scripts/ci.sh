#!/usr/bin/env bash
# ==========================================================================
# ci.sh    Checks run on every landing
# ==========================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# One check: its name, then its command
check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# Unit benches; a test listed in signoff/pending under unit-UNIT-TEST is a
# known miss that must still fail, and its row must go once it passes. The
# final revision's benches run from its patched copy, where a listed test,
# whose row is the base's, may also pass.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

unit_bench() {
    local unit=$1
    local root=${2:-.}
    local revision=${3:-base}
    local folder=build/unit
    local test
    local status=0
    if [ "$revision" != base ]; then
        folder=build/unit/$revision
    fi
    local log="$folder/$unit.log"
    mkdir -p "$folder"
    if BUILD_DIR="$PWD/$folder/$unit" bash "$root/tests/unit/$unit/run.sh" > "$log" 2>&1; then
        cat "$log"
    else
        cat "$log"
        local missed
        missed=$(sed -n 's/^== \([a-z_0-9]*\): fail in .*/\1/p' "$log")
        if [ -z "$missed" ]; then
            echo "unit-$unit fails, and its log names no failing test"
            return 1
        fi
        for test in $missed; do
            if listed "unit-$unit-$test"; then
                echo "unit-$unit-$test fails as listed in signoff/pending"
            else
                status=1
            fi
        done
    fi
    if [ "$revision" != base ]; then
        return $status
    fi
    for test in $(sed -n "s/^unit-$unit-\([a-z_0-9]*\)[[:space:]].*/\1/p" signoff/pending 2> /dev/null); do
        if ! grep -q "^== $test: fail in" "$log"; then
            echo "unit-$unit-$test does not fail: remove its row from signoff/pending"
            status=1
        fi
    done
    return $status
}

# Final revision: the copy of the sources with the patches of eco/, the
# sign-off of its RTL and bench, and its unit benches; the copy is made
# before the lanes start, since two makes must not renew one stamp at once
final_function() {
    check signoff-function-final signoff run signoff/ouzel_dsch_final.toml --only design,bench --out build/signoff/ci-function-final
    local bench
    for bench in build/final_rev/src/tests/unit/*/run.sh; do
        [ -f "$bench" ] || continue
        unit=$(basename "$(dirname "$bench")")
        check "unit-final-$unit" unit_bench "$unit" build/final_rev/src final
    done
}

# Base flow through placement, equivalence, early sign-off and the floorplan check
base_flow() {
    check flow make -k ci-flow
}

# The final revision's four-state run and its flow on the base's floorplan;
# the base's grid database is made before the lanes start, and -o keeps this
# make from remaking it while the base's lane runs
final_flow() {
    check four-state-final make -o build/pdn/ouzel_dsch.odb final-rev-four-state
    check flow-final make -k -o build/pdn/ouzel_dsch.odb final-rev-ci-flow
}

# A lane runs a function of checks in the background, into a log of its own,
# and writes its counts to a file that the end reads
lanes=()
lane() {
    local name=$1
    rm -f "build/ci/$name.count"
    (
        passed=0
        failed=0
        failures=()
        "$name"
        echo "$passed $failed ${failures[*]}" > "build/ci/$name.count"
    ) > "build/ci/$name.log" 2>&1 &
    lanes+=("$name")
}

mkdir -p build/ci
check final-source make final-rev-source
lane final_function

# The base's synthesis, floorplan and grid, which both layout lanes read
check grid make grid
lane base_flow
lane final_flow

# Sign-off of the sources: lock, design, bench, coverage and mutants
check signoff-function signoff run signoff/ouzel_dsch.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

for bench in tests/unit/*/run.sh; do
    unit=$(basename "$(dirname "$bench")")
    check "unit-$unit" unit_bench "$unit"
done

check four-state make four-state

# The lanes' checks, counted as they end; a lane without its counts failed
wait
for name in "${lanes[@]}"; do
    cat "build/ci/$name.log"
    if [ -s "build/ci/$name.count" ]; then
        read -r lane_passed lane_failed lane_failures < "build/ci/$name.count"
        passed=$((passed + lane_passed))
        failed=$((failed + lane_failed))
        if [ -n "$lane_failures" ]; then
            failures+=($lane_failures)
        fi
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

if (( failed )); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
(( failed == 0 ))
