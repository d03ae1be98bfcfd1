#!/bin/bash
# Content key of a stage: KEY is rewritten only when the checksum of its inputs changes.
# Arguments after KEY are files, or settings written NAME=value.
set -euo pipefail
key=$1
shift
sum=$(
    for item in "$@"; do
        if [[ $item == *=* ]]; then
            printf 'setting %s\n' "$item"
        elif [[ -f $item ]]; then
            printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
        else
            echo "stamp.sh: $key: input $item does not exist" >&2
            exit 1
        fi
    done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$key")"
if [[ ! -f $key ]] || [[ $(cat "$key") != "$sum" ]]; then
    echo "$sum" > "$key"
fi
