#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# apply.sh : patched copy of the sources for one ECO
# -----------------------------------------------------------------------------
# usage: eco/apply.sh NAME FOLDER
# Copies rtl/, tb/, doc/ and design.json into FOLDER, applies eco/NAME.patch
# there, and points the copy's design.json at the copied files.
set -euo pipefail

name=$1
folder=$2
patch_file=eco/$name.patch

[ -f "$patch_file" ] || { echo "no patch $patch_file"; exit 1; }

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl tb doc design.json "$folder"/
patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file"

# Rejected hunks leave .rej files behind: none may be left.
if find "$folder" -name '*.rej' | grep -q .; then
  echo "eco/$name.patch does not apply cleanly"
  exit 1
fi

jq --arg prefix "$folder/" '
  .files |= map($prefix + .)
  | .bench.files |= map($prefix + .)
  | .spec = $prefix + .spec
  | .model = $prefix + .model' "$folder/design.json" > "$folder/design.json.new"
mv "$folder/design.json.new" "$folder/design.json"
