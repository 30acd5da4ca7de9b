#!/usr/bin/env bash
# Rebuild release 2.1's final database, the start of the metal-only ECO, from
# release 2.1's commit at the flow's pinned five threads, and stop unless it
# is the released database (run r19-release's 6_final.odb, by sha1).
# A start already built from the same commit's files is kept when its
# database still has that sha1.
set -euo pipefail
cd "$(dirname "$0")/.."

commit=39b9694
released_sha1=0cf2eb0d3684184f57c4914d78b81d55bb793f1d
dir=build/release-2.1
results=$dir/build/flow/results/ihp-sg13g2/sanetsch/base
tree=$(git rev-parse "$commit^{tree}")

# The database's sha1, or nothing when it is missing
odb_sha1() {
  if [ -f "$results/6_final.odb" ]; then
    sha1sum "$results/6_final.odb" | cut -d' ' -f1
  fi
}

if [ -f "$dir/.tree" ] && [ "$(cat "$dir/.tree")" = "$tree" ] \
   && [ "$(odb_sha1)" = "$released_sha1" ] && [ -f "$results/6_final.gds" ]; then
  echo "start: release 2.1 database present, built from tree $tree, sha1 $released_sha1"
  exit 0
fi

# Lay out the commit's files and run its flow to the merged GDS
rm -rf "$dir"
mkdir -p "$dir"
git archive "$commit" | tar -x -C "$dir"
make -C "$dir" --no-print-directory finish NUM_CORES=5
echo "$tree" > "$dir/.tree"

got=$(odb_sha1)
if [ "$got" != "$released_sha1" ]; then
  echo "START FAIL: 6_final.odb sha1 $got, release 2.1 (r19-release) has $released_sha1"
  exit 1
fi
echo "START PASS: 6_final.odb sha1 $got equals release 2.1's (r19-release)"
