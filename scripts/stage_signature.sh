#!/bin/sh
# Rewrites a stage's signature file only when the content of its inputs changed.
# Usage: stage_signature.sh SIGNATURE INPUT... where an input is a file or NAME=VALUE.
set -e
signature=$1
shift
sums=$(for input in "$@"; do
    case "$input" in
        *=*) echo "$input" ;;
        *)
            if [ ! -f "$input" ]; then
                echo "stage_signature: missing input $input" >&2
                exit 1
            fi
            echo "$input $(md5sum < "$input")" ;;
    esac
done)
new=$(echo "$sums" | md5sum | cut -d' ' -f1)
mkdir -p "$(dirname "$signature")"
if [ ! -f "$signature" ] || [ "$(cat "$signature")" != "$new" ]; then
    echo "$new" > "$signature"
fi
