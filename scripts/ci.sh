#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count. The function checks
# and the partition's flow run side by side, each on part of the machine.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/$name.result
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
            tail -n 25 "$log" | sed 's/^/    /'
        } | tee build/ci/$name.result
    fi
}

# Project scripts and their bad inputs
step cases make cases-check
step unit make unit
step audit-selftest make audit-selftest
step libs-selftest make libs-selftest
step boundary-selftest make boundary-selftest

# Function at both levels, with coverage and mutants, and the four-state run
function_checks() {
    step top-function signoff run signoff/wge_top.toml --only lock,design,bench,coverage,mutants -j 8 \
        --out build/ci/signoff-top-function
    step partition-function signoff run signoff/wge_partition.toml --only lock,design,bench,coverage \
        --out build/ci/signoff-partition-function
    step fourstate bash tests/fourstate/run.sh --elaborated --selftest
}
function_checks &

# Partition through global placement, then its constraints, floorplan and scan chains
step partition-place make FLOW_THREADS=6 wge_partition-place
step partition-early signoff run signoff/wge_partition.toml --early build/flow/wge_partition/6_place.odb --out build/ci/signoff-partition-early
step partition-floorplan-check make check-floorplan
step floorplan-check-selftest make check-floorplan-selftest
step partition-scan-shift python3 scripts/scan_shift.py wge_partition --db build/flow/wge_partition/6_place.odb --selftest

# Top constraints on its synthesized netlist
step top-synth make wge_top-synth
step top-early signoff run signoff/wge_top.toml --early build/flow/wge_top/1_synth.v --out build/ci/signoff-top-early
wait

passed=$(grep -l "^PASS" build/ci/*.result | wc -l)
failed=$(grep -l "^FAIL" build/ci/*.result | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep -l "^FAIL" build/ci/*.result | xargs -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 15 ]
