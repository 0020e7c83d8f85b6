#!/bin/sh
# Write the content hashes of the inputs to the stamp, and touch the stamp only
# when they differ, so make redoes a stage on a change of content, not of date.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum -- "$@" >"$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
