#!/bin/bash
# Usage: stamp.sh STAMP_FILE INPUT...
# Rewrites STAMP_FILE only when the content hash of the inputs differs from the one it holds,
# so that a stage reruns on changed content and never on a changed date alone.
set -euo pipefail

stamp=$1
shift

for input in "$@"; do
    if [[ ! -f $input ]]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
    fi
done

# names and contents, plus the tool versions, because a new tool should rerun the flow too
digest=$({
    for input in "$@"; do
        printf '%s\n' "$input"
        sha256sum < "$input"
    done
    yosys -V
    openroad -version 2>/dev/null | head -1
} | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$digest" ]]; then
    echo "$digest" > "$stamp"
    echo "stamp: $stamp changed"
fi
