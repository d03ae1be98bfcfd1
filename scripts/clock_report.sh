#!/usr/bin/env bash
# Clock insertion and skew of a level at the slow and the fast corner
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/clock_report.sh LEVEL [--odb PATH | --netlist PATH] [--spef PATH|none] [--partition-insertion PS] [--corners 'SS FF'] [--threads 3]"
    exit 2
}

[[ $# -ge 1 ]] || usage
level=$1
shift
odb=build/flow/$level/11_final.odb
netlist=""
spef=build/flow/$level/views/$level.spef
insertion=""
corners="SS FF"
threads=3
while [[ $# -gt 0 ]]; do
    case $1 in
        --odb) odb=$2; netlist=""; shift 2 ;;
        --netlist) netlist=$2; odb=""; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --partition-insertion) insertion=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) usage ;;
    esac
done
out=build/clock
mkdir -p $out

fail() {
    echo "CLOCK-ERROR: $*"
    exit 1
}

# Inputs
design=designs/$level.json
[[ $spef != none || -n $odb ]] || fail "a netlist needs a SPEF"
for path in ${odb:-$netlist} $([[ $spef == none ]] || echo "$spef") "$design" constraints/$level.func.sdc; do
    [[ -s $path ]] || fail "missing input $path"
done
ports=$(python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' "$design") \
    || fail "no clocks in $design"
export CLOCK_LEVEL=$level CLOCK_SPEF=$spef CLOCK_PORTS=$ports
if [[ -n $odb ]]; then
    export CLOCK_ODB=$odb
    tool=(openroad -no_init -no_splash -threads $threads -exit)
else
    export CLOCK_NETLIST=$netlist
    tool=(sta -no_init -no_splash -threads $threads -exit)
fi

status=0
for corner in $corners; do
    [[ -s build/lib/$corner.list ]] || fail "missing build/lib/$corner.list"
    log=$out/${level}_$corner.log

    # The top's balance takes the partition's own register insertion at the same corner, from its report
    unset CLOCK_PARTITION_INSERTION
    if [[ $level == wge_top ]]; then
        value=$insertion
        if [[ -z $value && -s $out/wge_partition_$corner.log ]]; then
            value=$(grep -m 1 '^FIGURE clk_core_register_mean ' $out/wge_partition_$corner.log | awk '{print $3}')
        fi
        [[ -n $value ]] && export CLOCK_PARTITION_INSERTION=$value
    fi

    start=$(date +%s)
    CLOCK_CORNER=$corner /usr/bin/time -f "TIME %e s %M kB" "${tool[@]}" scripts/clock_report.tcl > "$log" 2>&1
    code=$?
    sed -n '/^Clock insertion/,$p' "$log" | grep -v -E '^(FIGURE|TIME)'
    grep -h -E 'CLOCK-ERROR|^Error|\[ERROR' "$log" | head -5
    echo "clock: $level $corner in $(( $(date +%s) - start )) s, $(grep '^TIME' "$log" | tail -1)"
    [[ $code -eq 0 ]] || { echo "CLOCK-ERROR: $level $corner exited with $code ($log)"; status=1; }
done
exit $status
