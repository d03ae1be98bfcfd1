#!/usr/bin/env bash
# Four-state Icarus run of wge_top through reset, register accesses and one tile
set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/fourstate/run.sh [--elaborated] [--selftest]"
mode=rtl
selftest=0
for argument in "$@"; do
    case $argument in
        --elaborated) mode=elaborated ;;
        --selftest) selftest=1 ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

out=build/fourstate/$mode
mkdir -p "$out"
bench=tests/fourstate/wge_fourstate_tb.sv
rtl=(rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv)
models=(sim/models/fakeram_256x64.sv sim/models/fakeram7_64x256.sv sim/models/ICGx1_ASAP7_75t_R.sv)

for tool in iverilog vvp yosys timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FOURSTATE FAIL: $tool is not installed"
        exit 1
    fi
done
for file in "$bench" "${rtl[@]}" "${models[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FOURSTATE FAIL: missing $file"
        exit 1
    fi
done

# Design sources
# Icarus 13 cannot read some of the RTL's constructs. --elaborated runs on yosys-slang's elaboration
# of the same files written back as plain Verilog. Its multiplexers give an unknown output bit where
# an unknown select meets differing inputs, which is stricter than an if statement in the RTL.
if [ "$mode" = elaborated ]; then
    if ! TMPDIR=/tmp timeout 300 yosys -q -l "$out/elaborate.log" -p "read_slang --keep-hierarchy --top wge_top ${rtl[*]} ${models[*]}; hierarchy -check -top wge_top; proc; bwmuxmap; write_verilog -noattr $out/wge_top_elaborated.v" >/dev/null 2>&1; then
        echo "FOURSTATE FAIL: yosys could not elaborate the RTL (log $out/elaborate.log)"
        tail -n 5 "$out/elaborate.log"
        exit 1
    fi
    design=("$out/wge_top_elaborated.v")
else
    design=("${rtl[@]}" "${models[@]}")
fi

# One compile and run; the bench's verdict line decides
run_bench() {
    local name=$1
    shift
    local start=$SECONDS
    if ! timeout 300 iverilog -g2012 "$@" -o "$out/$name.vvp" -s wge_fourstate_tb "$bench" "${design[@]}" >"$out/$name.compile.log" 2>&1; then
        echo "FOURSTATE FAIL: iverilog cannot compile the $mode design (log $out/$name.compile.log)"
        grep -E 'error|sorry|assert' "$out/$name.compile.log" | sort -u | head -n 12 | sed 's/^/    /'
        grep -oE '^[^: ]+:[0-9]+: syntax error' "$out/$name.compile.log" | sort -u | while IFS=: read -r file line _; do
            echo "    $file:$line reads: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
        done
        return 1
    fi
    timeout 600 vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
    local status=$?
    grep -E '^FOURSTATE (PASS|FAIL)' "$out/$name.log" | head -n 1
    echo "    $name: $((SECONDS - start)) s, log $out/$name.log"
    if [ $status -eq 124 ]; then
        echo "FOURSTATE FAIL: the $name run timed out"
        return 1
    fi
    if [ $status -ne 0 ] || grep -q '^FOURSTATE FAIL' "$out/$name.log" || ! grep -q '^FOURSTATE PASS' "$out/$name.log"; then
        if ! grep -q '^FOURSTATE' "$out/$name.log"; then
            echo "FOURSTATE FAIL: the $name run gave no verdict (exit $status)"
        fi
        return 1
    fi
    return 0
}

run_bench reset
good=$?
if [ $selftest -eq 0 ]; then
    exit $good
fi

# rst_core_n left unknown for the whole run
run_bench no_core_reset -DFOURSTATE_NO_CORE_RESET
bad=$?
if [ $good -eq 0 ] && [ $bad -ne 0 ]; then
    echo "fourstate selftest: PASS, the run with resets passes and the run without rst_core_n fails"
    exit 0
fi
echo "fourstate selftest: FAIL, the run with resets $([ $good -eq 0 ] && echo passes || echo fails) and the run without rst_core_n $([ $bad -eq 0 ] && echo passes || echo fails)"
exit 1
