#!/bin/sh
# ============================================================================
# stamp.sh
# Rewrites a stamp file when its inputs' content changes
# ============================================================================
# Usage: stamp.sh STAMP SETTINGS FILE...
# Make compares the stamp's date with its targets, so the date moves only
# when the hash of the settings and files moves, whatever the files' dates.

set -e
stamp=$1
settings=$2
shift 2

for file in "$@"; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
hash=$( { printf '%s\n' "$settings"; cat "$@"; } | sha1sum | cut -d' ' -f1 )
if [ "$hash" != "$(cat "$stamp" 2>/dev/null)" ]; then
    echo "$hash" > "$stamp"
fi
