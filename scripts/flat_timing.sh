#!/usr/bin/env bash
# Flat timing of wge_top and its eight partitions, every mode and corner
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/flat_timing.sh [--modes 'func shift'] [--corners 'SS FF'] [--threads 3] [TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF]"
    exit 2
}

modes="func shift"
threads=3
corners="SS FF"
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ $# -eq 0 || $# -eq 4 ]] || usage

export FLAT_TOP_NETLIST=${1:-build/flow/wge_top/views/wge_top.v}
export FLAT_PARTITION_NETLIST=${2:-build/flow/wge_partition/views/wge_partition.v}
export FLAT_TOP_SPEF=${3:-build/flow/wge_top/views/wge_top.spef}
export FLAT_PARTITION_SPEF=${4:-build/flow/wge_partition/views/wge_partition.spef}
out=build/flat

# Inputs
missing=0
for path in "$FLAT_TOP_NETLIST" "$FLAT_PARTITION_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_PARTITION_SPEF" \
    "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"; do
    [[ -s $path ]] || { echo "FLAT-ERROR: missing input $path"; missing=1; }
done
for mode in $modes; do
    [[ -s constraints/wge_top.$mode.sdc ]] || { echo "FLAT-ERROR: missing constraints/wge_top.$mode.sdc"; missing=1; }
done
for corner in $corners; do
    [[ -s build/lib/$corner.list ]] || { echo "FLAT-ERROR: missing build/lib/$corner.list"; missing=1; }
done
command -v sta > /dev/null || { echo "FLAT-ERROR: sta not found"; missing=1; }
[[ $missing -eq 0 ]] || exit 1

# One session for each mode and corner
# Only one corner is loaded at a time, since the SDC's port budgets count from the mean clock arrival of the loaded corner.
status=0
for mode in $modes; do
    for corner in $corners; do
        run=$out/${mode}_$corner
        rm -rf "$run"
        mkdir -p "$run"
        echo "flat: $mode $corner"
        start=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$run /usr/bin/time -f "TIME %e s %M kB" -o "$run/time" \
            sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl > "$run/log" 2>&1
        code=$?
        echo "flat: $mode $corner done in $(( $(date +%s) - start )) s, $(cat "$run/time" | tail -1)"
        if [[ $code -ne 0 ]]; then
            echo "FLAT-ERROR: $mode $corner: sta exited with $code"
            grep -m 5 -E 'FLAT-ERROR|^Error' "$run/log"
            status=1
            continue
        fi

        # Errors and warnings of the reads
        # The SPEF reader names each partition pin that the top leaves open, which the session has listed.
        # The reader warns twice about each such pin, so both lists are made unique.
        grep -h '^OPEN ' "$run/log" | sed 's/^OPEN //' | sort -u > "$run/open.txt"
        grep -E '^Warning 1655:' "$run/log" | sed -E 's/.* not connected to net (.*)\.$/\1/; s/\\//g' | sort -u > "$run/spef_open.txt"
        unexpected=$(comm -23 "$run/spef_open.txt" "$run/open.txt")
        if [[ -n $unexpected ]]; then
            echo "FLAT-ERROR: $mode $corner: SPEF pins not connected in the netlist: $(echo $unexpected | head -c 300)"
            status=1
        fi
        # 1010 is the asynchronous pair clk_core and clk_apb, which share no period. 1521 is a clock
        # gate's SE, which shift mode holds at 0 against scan_en's 1.
        if grep -E '^(Error|Warning)' "$run/log" | grep -v -E '^Warning (1655|1010):' \
            | grep -v -E '^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin .*u_gate/SE\.$' | head -5 | grep . ; then
            echo "FLAT-ERROR: $mode $corner: errors or warnings in $run/log"
            status=1
        fi
        for section in annotation constrained setup hold setup_paths hold_paths crossing_setup_paths crossing_hold_paths end; do
            grep -q "^SECTION $section " "$run/log" || { echo "FLAT-ERROR: $mode $corner: section $section missing"; status=1; }
        done
        # A negative slack fails the check
        if grep -h '^FLAT: MISS' "$run/log"; then
            status=1
        fi
        grep -h '^check_setup: ' "$run/log" | sed "s/^check_setup: /FLAT: CHECK $mode $corner /"
    done
done

# Summary
figure() {
    local value
    value=$(grep -m 1 "^FIGURE $2 " "$out/$1/log" 2>/dev/null | awk '{print $3}')
    echo "${value:--}"
}
{
    echo "Flat timing of wge_top (ps), $(date -u +%Y-%m-%dT%H:%MZ)"
    echo "top netlist $FLAT_TOP_NETLIST, partition netlist $FLAT_PARTITION_NETLIST"
    echo "top SPEF $FLAT_TOP_SPEF, partition SPEF $FLAT_PARTITION_SPEF"
    echo
    printf "%-6s %-6s %12s %16s %8s %12s %16s %8s %12s %12s %6s %6s\n" mode corner setup_wns setup_tns setup_n \
        hold_wns hold_tns hold_n cross_setup cross_hold unann checks
    for mode in $modes; do
        for corner in $corners; do
            run=${mode}_$corner
            printf "%-6s %-6s %12s %16s %8s %12s %16s %8s %12s %12s %6s %6s\n" $mode $corner \
                "$(figure $run setup_wns)" "$(figure $run setup_tns)" "$(figure $run setup_count)" \
                "$(figure $run hold_wns)" "$(figure $run hold_tns)" "$(figure $run hold_count)" \
                "$(figure $run crossing_setup_paths_wns)" "$(figure $run crossing_hold_paths_wns)" \
                "$(figure $run unannotated)" "$(figure $run check_setup_items)"
        done
    done
    echo
    echo "cross_setup and cross_hold are the worst paths with pins in more than one instance (top, p0 to p7)."
    echo
    echo "Worst paths (slack, instances on the path, startpoint -> endpoint)"
    for mode in $modes; do
        for corner in $corners; do
            grep -h '^WORST ' "$out/${mode}_$corner/log" 2>/dev/null | sed "s/^WORST /$mode $corner /"
        done
    done
} > $out/summary.txt
cat $out/summary.txt

if [[ $status -ne 0 ]]; then
    echo "FLAT: FAIL"
    exit 1
fi
echo "FLAT: DONE"
