#!/usr/bin/env bash
# Both levels from the committed files to GDS and hand-off views, the sign-off command at each
# level, then the project's own checks. Prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local log=build/signoff-steps/$name.log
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

# Layout and views
step partition-views make wge_partition-views
step top-views make wge_top-views
step pictures make build/flow/wge_partition/layout.png build/flow/wge_top/layout.png

# The sign-off command, partition first: the top reads its report
step partition-signoff signoff run signoff/wge_partition.toml
step top-bumps make check-bumps
step top-signoff signoff run signoff/wge_top.toml

# The project's own checks on the routed databases
step audit make audit
step partition-floorplan make check-floorplan CHECK_STAGE=11_final
step top-floorplan make check-floorplan-top CHECK_STAGE=11_final
step partition-scan-shift python3 scripts/scan_shift.py wge_partition --db build/flow/wge_partition/11_final.odb
step top-scan-shift python3 scripts/scan_shift.py wge_top --db build/flow/wge_top/11_final.odb \
    --partition-db build/flow/wge_partition/11_final.odb
step fourstate-rtl bash tests/fourstate/run.sh
step fourstate-elaborated bash tests/fourstate/run.sh --elaborated
step flat-timing bash scripts/flat_timing.sh
step boundary-timing bash scripts/boundary_timing.sh
step partition-clock-report bash scripts/clock_report.sh wge_partition --odb build/flow/wge_partition/11_final.odb \
    --spef build/flow/wge_partition/views/wge_partition.spef
step top-clock-report bash scripts/clock_report.sh wge_top --odb build/flow/wge_top/11_final.odb \
    --spef build/flow/wge_top/views/wge_top.spef
step netlist-throughput bash scripts/netlist_throughput.sh

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
