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
    timeout ${FORMAL_TIMEOUT:-3600} sby -f -d $work/$task $work/check.sby $task > $work/$task.log 2>&1
    grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' $work/$task.log | tail -1 | cut -d'(' -f2
}

# Sets up the work folder of a check: a copy of an RTL file with its module renamed to
# NAME_mutant (or kept, with a NAME of -), changed by the sed expressions that follow, which
# must change exactly CHANGED lines, and the check's sby file with its folders and defines.
# Usage: prepare CHECK SBY DEFINES SOURCE NAME CHANGED EXPRESSION...
prepare() {
    local check=$1 sby=$2 defines=$3 source=$4 name=$5 changed=$6
    shift 6
    work=$out/${check}_$mode
    rm -rf $work
    mkdir -p $work
    local copy=$work/$(basename $source)
    local rename=()
    if [ "$name" != - ]; then
        copy=$work/${name}_mutant.sv
        rename=(-e "s/^module $name /module ${name}_mutant /")
        changed=$((changed + 1))
    fi
    local expressions=()
    for expression in "$@"; do
        expressions+=(-e "$expression")
    done
    if [ ${#rename[@]} -eq 0 ] && [ ${#expressions[@]} -eq 0 ]; then
        cp $source $copy
    else
        sed "${rename[@]}" "${expressions[@]}" $source > $copy
    fi
    if [ "$(diff $source $copy | grep -c '^>')" != $changed ]; then
        echo "FAIL $check: the change did not apply to $source"
        status=1
        return 1
    fi
    sed -e "s|@WORK@|$(realpath $work)|" -e "s|@ROOT@|$PWD|g" -e "s|@DEFINES@|$defines|g" $sby > $work/check.sby
}

# Runs a check by induction and its covers, which show that the copies do differ inside
prove() {
    local check=$1 covers=$2
    local start=$SECONDS
    local result
    result=$(run_task $work prove)
    if [ "$result" = PASS ]; then
        echo "PASS $check: proved by induction in $((SECONDS - start)) s"
    else
        echo "FAIL $check: the proof gave '${result:-no result}', see $work/prove.log"
        status=1
    fi
    result=$(run_task $work reach)
    if [ "$result" = PASS ]; then
        echo "PASS $check reach: $covers"
    else
        echo "FAIL $check reach: the covers gave '${result:-no result}', see $work/reach.log"
        status=1
    fi
}

# Runs a check on a visible mutant: the proof must not hold, and the main check alone must
# fail on one of its own lines, so that the invariants are not what catches it. A proof whose
# induction closes in two cycles has too short a base case to reach the failure, so there the
# proof ends undecided rather than failed.
refute() {
    local check=$1 miter=$2 pattern=$3
    local result line
    result=$(run_task $work prove)
    if [ "$result" = FAIL ] || [ "$result" = UNKNOWN ]; then
        echo "PASS $check selftest: the proof gives $result on the visible mutant, see $work/prove.log"
    else
        echo "FAIL $check selftest: the proof gave '${result:-no result}' on the visible mutant, see $work/prove.log"
        status=1
    fi
    result=$(run_task $work selftest)
    line=$(grep -o "failed assertion .* at $(basename $miter):[0-9]*" $work/selftest.log | head -1 | sed 's/.*://')
    if [ "$result" = FAIL ] && [ -n "$line" ] && sed -n "${line}p" $miter | grep -q "$pattern"; then
        echo "PASS $check selftest: the main check fails at $(basename $miter):$line"
    else
        echo "FAIL $check selftest: the main check gave '${result:-no result}' (line ${line:-none}), see $work/selftest.log"
        status=1
    fi
}

lane_array=rtl/partition/wge_lane_array.sv
decoder=rtl/partition/wge_run_decoder.sv
psum_bank=rtl/partition/wge_psum_bank.sv
lane_miter=tests/formal/lane_gate/wge_lane_gate_miter.sv
hold_miter=tests/formal/gate_hold/wge_gate_hold_miter.sv
block_miter=tests/formal/first_block/wge_first_block_miter.sv
bound=tests/formal/return_queue/wge_return_bound.sv

# Each check runs in the background, and its lines are printed in order once all have ended
pids=()
checks=()
launch() {
    local name=$1
    shift
    mkdir -p $out
    ( "$@"; exit $status ) > $out/$name.$mode.lines 2>&1 &
    pids+=($!)
    checks+=($name)
}

prove_lane_gate() {
    # Lane 3's clock-gate enable with the local reset's term inverted
    prepare lane_gate tests/formal/lane_gate/lane_gate.sby "" $lane_array wge_lane_array 1 \
        "s/assign lane_enable = !rst_n || step_valid/assign lane_enable = (j == 3 ? rst_n : !rst_n) || step_valid/" \
        && prove lane_gate "the copies' lane 3 differs outside result_valid"
}

prove_lane_test_enable() {
    # Lane 3's clock gate with its test enable held at 1
    prepare lane_test_enable tests/formal/lane_gate/lane_gate.sby "-D WGE_GATE_OPEN" $lane_array wge_lane_array 1 \
        "s/\.test_enable (scan_en),/.test_enable (j == 3 ? 1'b1 : scan_en),/" \
        && prove lane_test_enable "the copies' lane 3 differs outside result_valid"
}

prove_gate_hold() {
    # Bit 3 of the gate hold's next value inverted
    prepare gate_hold tests/formal/gate_hold/gate_hold.sby "" $lane_array wge_lane_array 3 \
        "s/hold <= HOLD_BITS'(LANE_LATENCY + 1);/hold <= HOLD_BITS'(LANE_LATENCY + 1) ^ 4'b1000;/" \
        "s/end else if (hold != '0) begin/end else if (1'b1) begin/" \
        "s/hold <= hold - 1'b1;/hold <= (hold != '0 ? hold - 1'b1 : hold) ^ 4'b1000;/" \
        && prove gate_hold "the copies' holds and lane sums differ outside result_valid"
}

prove_first_block() {
    # The first block of a row whose blocks 0 to 7 are all empty taken as 1
    prepare first_block tests/formal/first_block/first_block.sby "" $decoder wge_run_decoder 1 \
        "s/^    after_first = block_nonempty/    first_block[0] = first_block[0] || block_nonempty[6:0] == 7'd0; after_first = block_nonempty/" \
        && prove first_block "the copies' offered first block differs while no row is offered"
}

prove_return_queue() {
    # At most one returned block waiting, on the unchanged bank
    prepare return_queue tests/formal/return_queue/return_queue.sby "" $psum_bank - 0 \
        && prove return_queue "a return waits up to four cycles, and a block arrives as the one before it leaves"
}

selftest_lane_gate() {
    # Lane 3's gate hold dropped
    prepare lane_gate tests/formal/lane_gate/lane_gate.sby "" $lane_array wge_lane_array 1 \
        "s/|| step_valid || hold != '0;/|| step_valid || (j == 3 ? 1'b0 : hold != '0);/" \
        && refute lane_gate $lane_miter 'mutant_valid\|mutant_sums'
}

selftest_gate_hold() {
    # A gate hold of 4, which closes the gates before the results leave
    prepare gate_hold tests/formal/gate_hold/gate_hold.sby "" $lane_array wge_lane_array 1 \
        "s/hold <= HOLD_BITS'(LANE_LATENCY + 1);/hold <= HOLD_BITS'(LANE_LATENCY - 2);/" \
        && refute gate_hold $hold_miter 'mutant_valid\|mutant_sums'
}

selftest_first_block() {
    # The first block taken as 7 when blocks 0 to 5 are empty, which a row with a step in
    # block 6 shows
    prepare first_block tests/formal/first_block/first_block.sby "" $decoder wge_run_decoder 1 \
        "s/^    after_first = block_nonempty/    first_block[0] = first_block[0] || block_nonempty[5:0] == 6'd0; after_first = block_nonempty/" \
        && refute first_block $block_miter 'WGE_SAME'
}

selftest_return_queue() {
    # Local merges no longer held back by a returned block's quarter 2
    prepare return_queue tests/formal/return_queue/return_queue.sby "" $psum_bank - 1 \
        "s/assign return_near = (sum_valid \&\& sum_index\[1\]) || gathered_half;/assign return_near = gathered_half;/" \
        && refute return_queue $bound 'waiting <= '
}

if [ $mode = prove ]; then
    for name in lane_gate lane_test_enable gate_hold first_block return_queue; do launch $name prove_$name; done
else
    for name in lane_gate gate_hold first_block return_queue; do launch $name selftest_$name; done
fi
for index in "${!pids[@]}"; do
    wait ${pids[$index]} || status=1
    cat $out/${checks[$index]}.$mode.lines
done
exit $status
