#!/bin/sh
# Content stamp of a build stage
#
# Usage: content_stamp.sh STAMP FILE...
# Writes the SHA-256 of each input file, and of the text in STAMP_EXTRA, to STAMP, and rewrites
# STAMP only when that content differs, so that make redoes a stage when its inputs change and
# not when their dates do.

set -eu
stamp=$1
shift
new="$stamp.new"
: > "$new"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: missing input $file" >&2
    rm -f "$new"
    exit 1
  fi
  sha256sum "$file" >> "$new"
done
printf '%s\n' "${STAMP_EXTRA:-}" | sha256sum | sed 's/-$/settings/' >> "$new"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
  echo "content_stamp: $stamp changed"
fi
