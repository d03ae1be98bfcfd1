#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Project scripts and their bad inputs
step cases make cases-check
step unit make unit
step audit-selftest make audit-selftest
step libs-selftest make libs-selftest

# Function at both levels
step top-function signoff run signoff/wge_top.toml --only lock,design,bench,mutants -j 12 --out build/ci/signoff-top-function
step partition-function signoff run signoff/wge_partition.toml --only lock,design,bench --out build/ci/signoff-partition-function

# Partition through global placement, then its constraints and floorplan
step partition-place make wge_partition-place
step partition-early signoff run signoff/wge_partition.toml --early build/flow/wge_partition/6_place.odb --out build/ci/signoff-partition-early
step partition-floorplan-check make check-floorplan
step floorplan-check-selftest make check-floorplan-selftest

# Top constraints on its synthesized netlist
step top-synth make wge_top-synth
step top-early signoff run signoff/wge_top.toml --early build/flow/wge_top/1_synth.v --out build/ci/signoff-top-early

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
