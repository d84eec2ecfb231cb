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

# Sign-off of the sources: lock, design, bench, coverage and mutants
check signoff-function signoff run signoff/ouzel_dsch.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Unit benches; a test listed in signoff/pending under unit-UNIT-TEST is a
# known miss that must still fail, and its row must go once it passes
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

unit_bench() {
    local unit=$1
    local log="build/unit/$unit.log"
    local status=0
    local test
    mkdir -p build/unit
    if BUILD_DIR="$PWD/build/unit/$unit" bash "tests/unit/$unit/run.sh" > "$log" 2>&1; then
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
    for test in $(sed -n "s/^unit-$unit-\([a-z_0-9]*\)[[:space:]].*/\1/p" signoff/pending 2> /dev/null); do
        if ! grep -q "^== $test: fail in" "$log"; then
            echo "unit-$unit-$test does not fail: remove its row from signoff/pending"
            status=1
        fi
    done
    return $status
}

for bench in tests/unit/*/run.sh; do
    unit=$(basename "$(dirname "$bench")")
    check "unit-$unit" unit_bench "$unit"
done

# Flow through placement, equivalence, early sign-off and the floorplan check
check four-state make four-state

check flow make -k ci-flow

if (( failed )); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
(( failed == 0 ))
