#!/usr/bin/env bash
# Usage: flow/stamp.sh STAMP SETTINGS FILE...
# Writes the hash of SETTINGS and of the contents of every FILE to STAMP, but only when
# it differs from the hash already there, so the stamp's date moves only on a change.
set -euo pipefail
stamp=$1
settings=$2
shift 2

hash=$(
    printf '%s\n' "$settings"
    for file in "$@"; do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d ' ' -f 1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
