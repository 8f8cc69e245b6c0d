#!/bin/sh
set -e
record=$1
settings=$2
shift 2
mkdir -p "$(dirname "$record")"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$record.new"

# The record keeps its date unless what the stage reads has changed, so make redoes the stage
# when the content of its inputs changes, not their dates.
if cmp -s "$record.new" "$record"; then
    rm "$record.new"
else
    mv "$record.new" "$record"
fi
