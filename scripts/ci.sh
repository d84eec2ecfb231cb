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

# Unit benches; one listed in signoff/pending under unit-NAME is a known miss
# that must still fail, and its row must go once it passes
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

unit_bench() {
    local unit=$1
    if BUILD_DIR="$PWD/build/unit/$unit" bash "tests/unit/$unit/run.sh"; then
        if listed "unit-$unit"; then
            echo "unit-$unit passes: remove its row from signoff/pending"
            return 1
        fi
        return 0
    fi
    if listed "unit-$unit"; then
        echo "unit-$unit fails as listed in signoff/pending"
        return 0
    fi
    return 1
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
