#!/usr/bin/env bash
# Patched copy of the project for release 1.1
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/eco/case_match
copy=$build/src

# Copy the sources, keeping the copy's own build folder
echo "eco: copying the project to build/eco/case_match/src"
mkdir -p "$copy"
rsync -a --delete --exclude /build --exclude /.git --exclude /runs "$root/" "$copy/"

# Apply the change to the RTL, the reference model and the bench
echo "eco: applying case_match.patch"
patch -p1 -s -d "$copy" < "$root/eco/case_match/case_match.patch"

# Write the sign-off's design files, which name the copy's sources
mkdir -p "$build/designs"
for level in evt_tile evt_top; do
    python3 "$root/eco/case_match/design_json.py" build/eco/case_match/src \
        "$root/designs/$level.json" "$build/designs/$level.json"
done
