#!/bin/sh
# ECO source copy: the frozen sources with the revision 2 patches applied
# Copies rtl/, model/, tb/, tests/ and design.json from the repository root
# into a fresh folder and applies eco/rtl.patch, eco/model.patch and
# eco/tb.patch there with patch -p1. Fails if a patch does not apply
# cleanly: a rejected hunk (patch runs with no fuzz, so a hunk whose
# context differs is rejected) or a reversed or malformed patch. A hunk
# that applies exactly at other line numbers (an offset) is noted.
# Then writes the sign-off design description of the copy (eco_design.py).
# Reads: ROOT/{rtl,model,tb,tests,design.json}, ROOT/eco/*.patch.
# Writes: SRC (removed first), DESIGN, SRC/../src.stamp.
# Usage: sh eco/eco_src.sh ROOT SRC DESIGN
set -eu

ROOT=$1
SRC=$2
DESIGN=$3
PYTHON=${PYTHON:-python3}
PATCHES="rtl model tb"

# Start from a fresh copy of the frozen sources
rm -rf "$SRC"
mkdir -p "$SRC"
for part in rtl model tb tests design.json; do
  cp -R "$ROOT/$part" "$SRC/"
done

# Apply each patch; any rejected or displaced hunk fails the copy
for name in $PATCHES; do
  log="$SRC/../patch_$name.log"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
      -d "$SRC" < "$ROOT/eco/$name.patch" > "$log" 2>&1; then
    cat "$log"
    echo "eco-src: eco/$name.patch does not apply" >&2
    exit 1
  fi
  if grep -q -E "fuzz|FAILED|reject|Reversed|malformed" "$log"; then
    cat "$log"
    echo "eco-src: eco/$name.patch does not apply cleanly" >&2
    exit 1
  fi
  # Note hunks applied at other line numbers
  grep "offset" "$log" | sed "s|^|eco-src: eco/$name.patch: |" || true
  echo "eco-src: eco/$name.patch applied ($(grep -c '^patching file' "$log") files)"
done

# Design description for the sign-off, with paths from the repository root
"$PYTHON" "$ROOT/eco/eco_design.py" "$ROOT" "$SRC" "$DESIGN"
touch "$SRC/../src.stamp"
echo "eco-src: $SRC ready"
