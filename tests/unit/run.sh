#!/bin/bash
# Builds and runs the unit benches; exits nonzero if any fails or cannot run.
set -u
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p $out/obj
status=0

# Vectors against the reference model
python3 tests/unit/gen_vectors.py $out/vectors > $out/vectors.log 2>&1
if ! diff -q -r $out/vectors tests/unit/vectors > /dev/null 2>&1; then
    echo "FAIL vectors: tests/unit/vectors differ from the reference model (or it did not run), see $out/vectors.log"
    status=1
else
    echo "PASS vectors"
fi

lane_files="rtl/partition/wge_leading_zero_count.sv rtl/partition/wge_lane.sv"
adder_files="rtl/partition/wge_leading_zero_count.sv rtl/partition/wge_fp32_add.sv"
sender_files="rtl/top/wge_load_sender.sv rtl/top/wge_gradient_address.sv rtl/common/wge_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv"
common_files="rtl/common/wge_sram_256x64.sv rtl/common/wge_sram_64x256.sv rtl/common/wge_sync.sv rtl/common/wge_clock_gate.sv sim/models/fakeram_256x64.sv sim/models/fakeram7_64x256.sv sim/models/ICGx1_ASAP7_75t_R.sv"

for bench in wge_lane_tb wge_fp32_add_tb wge_common_tb wge_load_sender_tb; do
    case $bench in
        wge_lane_tb) files=$lane_files ;;
        wge_fp32_add_tb) files=$adder_files ;;
        wge_common_tb) files=$common_files ;;
        wge_load_sender_tb) files=$sender_files ;;
    esac
    rm -rf $out/obj/$bench
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir $out/obj/$bench --top-module $bench \
        tests/unit/$bench.sv $files > $out/$bench.build.log 2>&1; then
        echo "FAIL $bench: build, see $out/$bench.build.log"
        status=1
        continue
    fi
    timeout 120 $out/obj/$bench/V$bench > $out/$bench.log 2>&1
    result=$(grep -v '^- ' $out/$bench.log | tail -1)
    if [ "$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $out/$bench.log; then
        echo "PASS $bench: $(grep -v '^- ' $out/$bench.log | tail -2 | head -1)"
    else
        echo "FAIL $bench: see $out/$bench.log"
        status=1
    fi
done

exit $status
