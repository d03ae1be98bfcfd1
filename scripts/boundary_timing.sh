#!/usr/bin/env bash
# Timing at the partitions' boundary: the top with the partitions' Liberty views against flat timing
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/boundary_timing.sh [--corners 'SS FF'] [--views DIR] [--tolerance PS] [--out DIR] [TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF]"
    exit 2
}

corners="SS FF"
views=build/flow/wge_partition/views
tolerance=5
out=build/boundary
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --corners) corners=$2; shift 2 ;;
        --views) views=$2; shift 2 ;;
        --tolerance) tolerance=$2; shift 2 ;;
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

# Each corner in sessions of its own, the view-based one beside the flat one
status=0
for corner in $corners; do
    for kind in view flat; do
        view=""
        [[ $kind == view ]] && view=$views/wge_partition_${view_names[$corner]}.lib
        BOUNDARY_CORNER=$corner BOUNDARY_VIEW=$view BOUNDARY_OUT=$out/${kind}_$corner.tsv \
            sta -no_init -no_splash -threads 2 -exit scripts/boundary_timing.tcl > "$out/${kind}_$corner.log" 2>&1 &
    done
    wait
    sessions=0
    for kind in view flat; do
        if ! grep -q '^BOUNDARY: ' "$out/${kind}_$corner.log" || grep -E '^(Error|BOUNDARY-ERROR)' "$out/${kind}_$corner.log"; then
            echo "BOUNDARY-ERROR: $kind $corner session failed ($out/${kind}_$corner.log)"
            sessions=1
            status=1
        fi
    done
    [[ $sessions -eq 0 ]] || continue
    python3 scripts/boundary_compare.py "$out/view_$corner.tsv" "$out/flat_$corner.tsv" --tolerance "$tolerance" --label "func $corner" \
        | tee "$out/compare_$corner.txt" || status=1
done
exit $status
