#!/bin/sh
# ----------------------------------------------------------------------------
# eco_copy.sh    Patched copy of the sources for the change
# ----------------------------------------------------------------------------

# Usage: eco_copy.sh OUTPUT PATCH...
# Copies the frozen design's sources, applies each patch with patch -p1 and
# writes a design description whose files lie in the copy. A patch that needs
# an offset or fuzz, or fails, stops the copy. Only files whose content
# changes are rewritten, so later stages keep their dates.

set -eu

output=${1:?output folder}
shift
[ $# -gt 0 ] || { echo "eco_copy: no patch given"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/eco_copy.XXXXXX")
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/tests"
cp -r rtl tb model constraints "$work/"
cp -r tests/gate tests/timed "$work/tests/"

for patch in "$@"; do
  if ! patch -p1 -F0 --batch --no-backup-if-mismatch -d "$work" -i "$(pwd)/$patch" > "$work.log" 2>&1; then
    cat "$work.log"; rm -f "$work.log"
    echo "eco_copy: $patch does not apply"
    exit 1
  fi
  if grep -qiE 'offset|fuzz|reversed|skipping|hunk.*(failed|ignored)' "$work.log"; then
    cat "$work.log"; rm -f "$work.log"
    echo "eco_copy: $patch does not apply cleanly"
    exit 1
  fi
  sed "s|^|eco_copy: $patch: |" "$work.log"
  rm -f "$work.log"
done

# Design description of the copy
python3 - "$output" "$work/design.json" <<'PYTHON'
import json
import sys

prefix, target = sys.argv[1].rstrip("/") + "/", sys.argv[2]
design = json.load(open("design.json"))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
design["model"] = prefix + design["model"]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

mkdir -p "$output"
rsync -rc --delete --exclude .applied "$work/" "$output/"
touch "$output/.applied"
echo "eco_copy: $# patches applied in $output"
