#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# apply.sh : patched copy of the sources for one ECO
# -----------------------------------------------------------------------------
# usage: eco/apply.sh NAME FOLDER [PATCH]
# Copies rtl/, tb/, doc/ and design.json into FOLDER, applies eco/NAME.patch
# (or PATCH) there, and points the copy's design.json at the copied files.
set -euo pipefail

name=$1
folder=$2
patch_file=${3:-eco/$name.patch}

[ -f "$patch_file" ] || { echo "no patch $patch_file"; exit 1; }

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl tb doc design.json "$folder"/

# Every hunk must apply exactly where the patch says. A hunk that lands only
# with an offset or with fuzz may change other lines than the ECO meant, so
# fuzz is off and an offset fails the copy as a rejected hunk does.
status=0
log=$(patch --batch --forward --no-backup-if-mismatch --fuzz=0 -p1 -d "$folder" < "$patch_file" 2>&1) || status=$?
if [ $status -ne 0 ] || grep -q -i -e offset -e fuzz -e reject <<< "$log" \
    || find "$folder" -name '*.rej' | grep -q .; then
  echo "$log" | grep -v '^patching file'
  echo "FAIL $patch_file does not apply exactly (patch exits $status)"
  exit 1
fi

jq --arg prefix "$folder/" '
  .files |= map($prefix + .)
  | .bench.files |= map($prefix + .)
  | .spec = $prefix + .spec
  | .model = $prefix + .model' "$folder/design.json" > "$folder/design.json.new"
mv "$folder/design.json.new" "$folder/design.json"
