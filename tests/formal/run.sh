#!/bin/bash
# Runs the formal checks; exits nonzero if any proof fails or does not finish.
# With --selftest, the checks run on a mutant that changes a result and must fail instead.
set -u
cd "$(dirname "$0")/../.."
out=${FORMAL_OUT:-build/formal}
mode=prove
if [ "${1:-}" = "--selftest" ]; then
    mode=selftest
fi
status=0

# Runs one sby task and prints its result (PASS, FAIL, UNKNOWN, ERROR, TIMEOUT or nothing)
run_task() {
    local work=$1 task=$2
    timeout ${FORMAL_TIMEOUT:-3600} sby -f -d $work/$task $work/lane_gate.sby $task > $work/$task.log 2>&1
    grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' $work/$task.log | tail -1 | cut -d'(' -f2
}

# Lane 3's clock-gate enable with the local reset's term inverted, or with the gate hold
# dropped for the selftest
lane_array=rtl/partition/wge_lane_array.sv
if [ $mode = prove ]; then
    change="s/assign lane_enable = !rst_n || step_valid/assign lane_enable = (j == 3 ? rst_n : !rst_n) || step_valid/"
else
    change="s/|| step_valid || hold != '0;/|| step_valid || (j == 3 ? 1'b0 : hold != '0);/"
fi
work=$out/lane_gate_$mode
rm -rf $work
mkdir -p $work
sed -e "s/^module wge_lane_array /module wge_lane_array_mutant /" -e "$change" $lane_array > $work/wge_lane_array_mutant.sv
if [ "$(diff $lane_array $work/wge_lane_array_mutant.sv | grep -c '^>')" != 2 ]; then
    echo "FAIL lane_gate: the mutation did not apply to $lane_array"
    exit 1
fi
sed -e "s|@WORK@|$(realpath $work)|" -e "s|@ROOT@|$PWD|g" tests/formal/lane_gate/lane_gate.sby > $work/lane_gate.sby

if [ $mode = prove ]; then
    start=$SECONDS
    result=$(run_task $work prove)
    if [ "$result" = PASS ]; then
        echo "PASS lane_gate: proved by induction in $((SECONDS - start)) s"
    else
        echo "FAIL lane_gate: the proof gave '${result:-no result}', see $work/prove.log"
        status=1
    fi

    # The mutant must differ from the original inside, or the proof shows nothing
    result=$(run_task $work reach)
    if [ "$result" = PASS ]; then
        echo "PASS lane_gate reach: the copies' lane 3 differs outside result_valid"
    else
        echo "FAIL lane_gate reach: the covers gave '${result:-no result}', see $work/reach.log"
        status=1
    fi
else
    result=$(run_task $work prove)
    if [ "$result" = FAIL ]; then
        echo "PASS lane_gate selftest: the proof fails on the visible mutant, see $work/prove.log"
    else
        echo "FAIL lane_gate selftest: the proof gave '${result:-no result}' on the visible mutant, see $work/prove.log"
        status=1
    fi

    # The main check alone must fail too, so that the invariants are not what catches it
    result=$(run_task $work selftest)
    line=$(grep -o 'failed assertion .* at wge_lane_gate_miter.sv:[0-9]*' $work/selftest.log | head -1 | sed 's/.*://')
    if [ "$result" = FAIL ] && [ -n "$line" ] \
        && sed -n "${line}p" tests/formal/lane_gate/wge_lane_gate_miter.sv | grep -q 'mutant_valid\|mutant_sums'; then
        echo "PASS lane_gate selftest: the main check fails at wge_lane_gate_miter.sv:$line"
    else
        echo "FAIL lane_gate selftest: the main check gave '${result:-no result}' (line ${line:-none}), see $work/selftest.log"
        status=1
    fi
fi

exit $status
