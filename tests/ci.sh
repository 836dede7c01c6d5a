#!/usr/bin/env bash
# ==========================================================================
# ci.sh -- continuous integration steps and their tally
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
jobs=${CI_JOBS:-8}
mkdir -p "$build/ci"
passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        names+=("$name")
        printf 'FAIL  %-22s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -20 "$log" | sed 's/^/      /'
    fi
}

# Models and lock
step model-selftest   make --no-print-directory pymodel-test
step lock             signoff lock

# Function: sources, bench, coverage and mutants
step signoff-function signoff run signoff/gj_top.toml --only lock,design,bench,coverage,mutants \
                          --out "$build/signoff/gj_top.function"

# Partition flow through global placement, then its checks
step part-global-place make --no-print-directory NUM_CORES=$jobs part-global-place
step part-floorplan-check make --no-print-directory check-floorplan CHECK_STAGE=global_place
step part-early       make --no-print-directory early-part EARLY_PART=$build/gj_part/global_place.odb

# Top synthesis and its early sign-off
step top-synth        make --no-print-directory NUM_CORES=$jobs top-synth
step top-early        make --no-print-directory early-top

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
