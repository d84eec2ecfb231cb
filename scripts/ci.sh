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

# Sign-off of the sources: lock, design, bench and mutants
check signoff-function signoff run signoff/ouzel_dsch.toml --only lock,design,bench,mutants --out build/signoff/ci-function

# Unit benches
for bench in tests/unit/*/run.sh; do
    unit=$(basename "$(dirname "$bench")")
    check "unit-$unit" bash "$bench"
done

# Flow through placement, equivalence, early sign-off and the floorplan check
check flow make -k ci-flow

if (( failed )); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
(( failed == 0 ))
