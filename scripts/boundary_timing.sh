#!/usr/bin/env bash
# Timing at the partitions' boundary: the top with the partitions' Liberty views against flat timing
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/boundary_timing.sh [--corners 'SS FF'] [--views DIR] [--tolerance PS] [--screen PS] [--threads N] [--out DIR] [TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF]"
    exit 2
}

corners="SS FF"
views=build/flow/wge_partition/views
tolerance=5
screen=all
threads=4
out=build/boundary
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --corners) corners=$2; shift 2 ;;
        --views) views=$2; shift 2 ;;
        --tolerance) tolerance=$2; shift 2 ;;
        --screen) screen=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ $# -eq 0 || $# -eq 4 ]] || usage

export BOUNDARY_TOP_NETLIST=${1:-build/flow/wge_top/views/wge_top.v}
export BOUNDARY_TOP_SPEF=${2:-build/flow/wge_top/views/wge_top.spef}
export BOUNDARY_PARTITION_NETLIST=${3:-build/flow/wge_partition/views/wge_partition.v}
export BOUNDARY_PARTITION_SPEF=${4:-build/flow/wge_partition/views/wge_partition.spef}
declare -A view_names=([SS]=slow [TT]=typical [FF]=fast)

missing=0
for path in "$BOUNDARY_TOP_NETLIST" "$BOUNDARY_TOP_SPEF" "$BOUNDARY_PARTITION_NETLIST" "$BOUNDARY_PARTITION_SPEF" constraints/wge_top.func.sdc; do
    [[ -s $path ]] || { echo "BOUNDARY-ERROR: missing input $path"; missing=1; }
done
for corner in $corners; do
    [[ -n ${view_names[$corner]:-} ]] || { echo "BOUNDARY-ERROR: unknown corner $corner"; missing=1; continue; }
    [[ -s $views/wge_partition_${view_names[$corner]}.lib ]] || { echo "BOUNDARY-ERROR: missing $views/wge_partition_${view_names[$corner]}.lib"; missing=1; }
    [[ -s build/lib/$corner.list ]] || { echo "BOUNDARY-ERROR: missing build/lib/$corner.list"; missing=1; }
done
command -v sta > /dev/null || { echo "BOUNDARY-ERROR: sta not found"; missing=1; }
[[ $missing -eq 0 ]] || exit 1

mkdir -p "$out"

# Each corner in sessions of its own, the corners side by side. With a screen (ps), the flat session
# searches hold paths only at the pins whose hold slack in the view-based session is below it.
session() {
    local corner=$1 kind=$2 view=$3 pins=$4
    BOUNDARY_CORNER=$corner BOUNDARY_VIEW=$view BOUNDARY_HOLD_PINS=$pins BOUNDARY_OUT=$out/${kind}_$corner.tsv \
        sta -no_init -no_splash -threads "$threads" -exit scripts/boundary_timing.tcl > "$out/${kind}_$corner.log" 2>&1
    if ! grep -q '^BOUNDARY: .* partition pins' "$out/${kind}_$corner.log" || grep -E '^(Error|BOUNDARY-ERROR)' "$out/${kind}_$corner.log"; then
        echo "BOUNDARY-ERROR: $kind $corner session failed ($out/${kind}_$corner.log)"
        return 1
    fi
}
run_corner() {
    local corner=$1 view=$views/wge_partition_${view_names[$corner]}.lib
    if [[ $screen == all ]]; then
        session "$corner" view "$view" "" & local first=$!
        session "$corner" flat "" "" || { wait $first; return 1; }
        wait $first || return 1
    else
        session "$corner" view "$view" "" || return 1
        awk -F'\t' -v screen="$screen" 'NR > 1 && $4 != "none" && $4 + 0 < screen { print $1 }' "$out/view_$corner.tsv" > "$out/hold_pins_$corner.txt"
        [[ -s $out/hold_pins_$corner.txt ]] || { echo "BOUNDARY-ERROR: no pin under the screen at $corner"; return 1; }
        session "$corner" flat "" "$out/hold_pins_$corner.txt" || return 1
    fi
    python3 scripts/boundary_compare.py "$out/view_$corner.tsv" "$out/flat_$corner.tsv" --tolerance "$tolerance" --screen "$screen" \
        --label "func $corner" > "$out/compare_$corner.txt"
}
pids=()
for corner in $corners; do
    run_corner "$corner" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for corner in $corners; do
    [[ -s $out/compare_$corner.txt ]] && cat "$out/compare_$corner.txt"
done
exit $status
