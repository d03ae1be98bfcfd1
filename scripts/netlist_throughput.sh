#!/usr/bin/env bash
# Workload bench on the top-level netlist with the partitions as RTL, against the same bench on the RTL
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/wge_top/views/wge_top.v}
out=build/throughput
jobs=${THROUGHPUT_JOBS:-3}
platform=$FLOW_HOME/platforms/asap7
started=$(date +%s)

fail() {
    echo "THROUGHPUT-ERROR: $*"
    echo "THROUGHPUT: FAIL"
    exit 1
}

# Inputs
for path in "$netlist" build/lib/SS.list designs/wge_top.json tb/wge_tb.sv sim/models/ICGx1_ASAP7_75t_R.sv; do
    [[ -s $path ]] || fail "missing input $path"
done
for tool in verilator yosys python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out/cells" "$out/rtl" "$out/netlist"
mkdir -p "$out/cells" "$out/rtl" "$out/netlist"

# Workload plusargs, from the first bench run of the design
plusargs=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][0])' designs/wge_top.json) \
    || fail "no bench plusargs in designs/wge_top.json"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/wge_top.json) \
    || fail "no clock period in designs/wge_top.json"
[[ $plusargs == *test=workload* ]] || fail "the first bench run is '$plusargs', not the workload"
echo "throughput: plusargs $plusargs +period_ns=$period"

# The netlist replaces the top's RTL, so their ports must agree
python3 scripts/throughput/ports.py wge_top rtl/top/wge_top.sv "$netlist" || fail "ports of $netlist and rtl/top/wge_top.sv differ"
grep -q '^ *wge_partition ' "$netlist" || fail "no wge_partition instance in $netlist"

# Cell models from the slow corner's Liberty
libraries=$(grep -v '^#' build/lib/SS.list | grep .)
[[ -n $libraries ]] || fail "build/lib/SS.list names no library"
script=""
for library in $libraries; do
    [[ -s $library ]] || fail "missing library $library"
    script+="read_liberty -ignore_miss_func $library; "
done
# The flops with only QN start at QN = 1, so that the value they hold for the RTL starts at 0 as the
# RTL's own registers do. Otherwise the top's reset pipeline starts released, and the partitions'
# assertions fire in the cycles before the bench's reset reaches them.
TMPDIR=/tmp yosys -q -l "$out/cells/yosys.log" -p "$script setattr -set init 1'1 w:IQN; write_verilog -noattr $out/cells/cells.v" > /dev/null \
    || fail "yosys could not read the Liberty views ($out/cells/yosys.log)"

# Clock gates
# read_liberty drops the clock gates, whose latch is an internal pin without a function, so each
# gate of the views gets the behaviour of sim/models/ICGx1_ASAP7_75t_R.sv, which the RTL uses,
# from the scan shift run's template.
gates=$(grep -ho 'cell *( *ICG[A-Za-z0-9_]* *)' $libraries | sed -E 's/cell *\( *([A-Za-z0-9_]+) *\)/\1/' | sort -u)
[[ -n $gates ]] || fail "no clock gate in the views"
template=scripts/scan_shift/icg_cell.sv
[[ -f $template ]] || fail "missing $template"
{
    echo "// Clock gate models for the netlist bench, written by scripts/netlist_throughput.sh from $template"
    for gate in $gates; do
        grep -q "^module $gate\b" sim/models/*.sv && continue
        echo
        sed "s/CELL_NAME/$gate/g" "$template"
    done
} > "$out/cells/gates.v"

# Every cell of the netlist needs a model
grep -ho '^module [A-Za-z0-9_]*' "$out/cells/cells.v" "$out/cells/gates.v" sim/models/*.sv | awk '{print $2}' | sort -u > "$out/cells/models.txt"
awk '/^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(/ && $1 !~ /^(module|input|output|wire|assign|wge_partition)$/ {print $1}' "$netlist" | sort -u > "$out/cells/used.txt"
unmodelled=$(comm -23 "$out/cells/used.txt" "$out/cells/models.txt")
[[ -z $unmodelled ]] || fail "cells without a model: $(echo $unmodelled | head -c 300)"
echo "throughput: $(wc -l < "$out/cells/used.txt") cell types in the netlist, all modelled"

# Builds
# Both runs take the same bench, options and partition RTL, and differ only in the top.
common=(--binary --timing -j "$jobs" --top-module wge_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT rtl/common/*.sv rtl/partition/*.sv sim/models/*.sv)
build() {
    local name=$1
    shift
    local begin=$(date +%s)
    verilator "${common[@]}" "$@" tb/wge_tb.sv --Mdir "$out/$name/obj" -o bench > "$out/$name/build.log" 2>&1 \
        || fail "verilator build of the $name bench ($out/$name/build.log)"
    echo "throughput: $name bench built in $(( $(date +%s) - begin )) s"
}

# A run passes as the project's bench check has it: BENCH PASS last, no BENCH FAIL, and the figure printed.
run() {
    local name=$1
    local begin=$(date +%s)
    timeout 600 /usr/bin/time -f "%e s %M kB" -o "$out/$name/time" "$out/$name/obj/bench" $plusargs +period_ns=$period > "$out/$name/run.log" 2>&1
    local code=$?
    echo "throughput: $name bench ran in $(( $(date +%s) - begin )) s ($(tail -1 "$out/$name/time")), exit $code"
    return $code
}

verdict() {
    local name=$1
    local log=$out/$name/run.log
    local last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
    if grep -q 'BENCH FAIL' "$log" || [[ $last != "BENCH PASS" ]]; then
        echo FAIL
    else
        echo PASS
    fi
}

build rtl rtl/top/*.sv
build netlist "$netlist" "$out/cells/cells.v" "$out/cells/gates.v"

# Runs, side by side
run rtl &
rtl_run=$!
run netlist
netlist_code=$?
wait $rtl_run
rtl_code=$?

# Results
status=0
for name in rtl netlist; do
    result=$(verdict $name)
    cycles=$(grep -m 1 '^FIGURE tile_cycles ' "$out/$name/run.log" | awk '{print $3}')
    echo "BENCH $result $name tile_cycles ${cycles:-missing}"
    [[ $result == PASS ]] || { grep -m 5 'BENCH FAIL\|%Error' "$out/$name/run.log"; status=1; }
    [[ -n $cycles ]] || { echo "THROUGHPUT-ERROR: $name run printed no tile_cycles figure"; status=1; }
    declare "cycles_$name=${cycles:--}"
done
[[ $rtl_code -eq 0 && $netlist_code -eq 0 ]] || { echo "THROUGHPUT-ERROR: a bench exited with $rtl_code (RTL), $netlist_code (netlist)"; status=1; }

{
    echo "Workload throughput, $plusargs +period_ns=$period"
    echo "netlist $netlist, partitions as RTL"
    printf "%-8s %-6s %12s\n" run bench tile_cycles
    printf "%-8s %-6s %12s\n" rtl "$(verdict rtl)" "$cycles_rtl"
    printf "%-8s %-6s %12s\n" netlist "$(verdict netlist)" "$cycles_netlist"
    if [[ $cycles_rtl != - && $cycles_netlist != - ]]; then
        echo "netlist less RTL: $(( cycles_netlist - cycles_rtl )) cycles"
    fi
} | tee "$out/summary.txt"
echo "throughput: $(( $(date +%s) - started )) s in all"

if [[ $status -ne 0 ]]; then
    echo "THROUGHPUT: FAIL"
    exit 1
fi
echo "THROUGHPUT: PASS"
