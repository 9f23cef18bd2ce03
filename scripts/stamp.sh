#!/bin/sh
# ==========================================================================
# stamp.sh : rewrite a stage stamp when its inputs change
# ==========================================================================

# Usage: stamp.sh STAMP FILE... [-- SETTING...]
# The stamp lists a digest of each input and is rewritten only when the list
# changes, so make redoes a stage after an edit but not after a fresh checkout.

set -eu

stamp=$1
shift

listing=$(mktemp)
trap 'rm -f "$listing" "$stamp.new"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  printf '%s  %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$listing"
  shift
done

if [ $# -gt 0 ]; then
  shift
fi
for setting in "$@"; do
  printf 'setting  %s\n' "$setting" >> "$listing"
done

if [ -f "$stamp" ] && cmp -s "$listing" "$stamp"; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
cat "$listing" > "$stamp.new"
mv "$stamp.new" "$stamp"
echo "stamp.sh: inputs of $stamp changed"
