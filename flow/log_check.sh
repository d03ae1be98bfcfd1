#!/bin/bash
# Messages that the tools print as warnings but that stop the flow
set -euo pipefail
log=$1
patterns=(
    'STA-0366'
    'STA-0367'
    'STA-0368'
    'STA-0369'
    'STA-1140'
    'not found\.$'
    'FLOW-ERROR'
    'unconstrained endpoints'
)
found=0
for pattern in "${patterns[@]}"; do
    if grep -E -- "$pattern" "$log"; then
        found=1
    fi
done
if (( found )); then
    echo "log_check: $log has messages that stop the flow (above)"
    exit 1
fi
