#!/bin/sh
# ==========================================================================
# handoff.sh : collect one revision's views with a manifest
# ==========================================================================

# Usage: handoff.sh DESIGN BUILD_DIR OUT_DIR "CORNERS" "MODES", with folders
# relative to the checkout

set -eu

cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: handoff.sh DESIGN BUILD_DIR OUT_DIR \"CORNERS\" \"MODES\"" >&2
  exit 2
fi
design=$1
build=$2
out=$3
corners=$4
modes=$5

fail() {
  echo "handoff.sh: FAIL, $*" >&2
  exit 1
}

[ -n "$out" ] || fail "no output folder"

# --------------------------------------------------------------------------
# Expected views
# --------------------------------------------------------------------------

views=$build/views
sources="$build/final.gds $views/$design.lef $views/$design.v $views/${design}_pg.v"
for corner in $corners; do
  sources="$sources $views/${design}_$corner.spef"
done
for corner in $corners; do
  sources="$sources $views/${design}_$corner.lib"
done
for mode in $modes; do
  sources="$sources $views/${design}_$mode.sdc"
done

# A failed collection leaves no folder behind, so that no stale set is handed off
rm -rf "$out" "$out.new"

missing=0
for source in $sources; do
  if [ ! -s "$source" ]; then
    echo "handoff.sh: missing or empty $source" >&2
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  fail "$missing views of $build missing or empty, nothing collected in $out"
fi

# --------------------------------------------------------------------------
# Checkout
# --------------------------------------------------------------------------

commit=$(git rev-parse HEAD 2> /dev/null) || fail "no git commit for the manifest"
state="clean"
if [ -n "$(git status --porcelain)" ]; then
  state="with uncommitted changes"
  commit="$commit-dirty"
fi

# --------------------------------------------------------------------------
# Copies and manifest
# --------------------------------------------------------------------------

mkdir -p "$out.new"
manifest=$out.new/manifest.txt
{
  echo "# $design hand-off views from $build"
  echo "# checkout $(git rev-parse HEAD), $state"
  printf '# %-18s %12s  %-64s  %s\n' file bytes sha256 commit
} > "$manifest"

total=0
for source in $sources; do
  case $source in
    "$build/final.gds") name=$design.gds ;;
    *) name=$(basename "$source") ;;
  esac
  cp "$source" "$out.new/$name"
  bytes=$(stat -c %s "$out.new/$name")
  digest=$(sha256sum < "$out.new/$name" | cut -d' ' -f1)
  printf '%-20s %12s  %s  %s\n' "$name" "$bytes" "$digest" "$commit" >> "$manifest"
  total=$((total + bytes))
done

mv "$out.new" "$out"
count=$(echo $sources | wc -w)
echo "handoff.sh: $count views of $build in $out, $total bytes, checkout $state"
