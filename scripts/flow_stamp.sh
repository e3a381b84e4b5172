#!/bin/sh
# ==============================================================================
# flow_stamp.sh  Rewrite a stamp only when its inputs' content changes
# ==============================================================================
# Arguments after the stamp are files, whose hashes are recorded, or NAME=VALUE
# settings, recorded as they are.
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
    case $input in
        *=*) echo "$input" ;;
        *)   sha256sum "$input" ;;
    esac
done > "$stamp.tmp"
if cmp -s "$stamp.tmp" "$stamp"; then
    rm "$stamp.tmp"
else
    mv "$stamp.tmp" "$stamp"
fi
