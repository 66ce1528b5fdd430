#!/usr/bin/env bash
# Stricter antenna check of a GDS
#
# The kit's antenna deck passes a gate whose driver is joined only by a
# higher metal, which is how a route into a hardened partition meets its
# gates. A copy of the deck, written into build/ at run time, gives diodes
# their credit only where they are joined at the layer being checked.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT_DIR"
  exit 2
fi
gds=$1
top=$2
out=$3
decks="${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
if [ ! -f "$decks/antenna.drc" ]; then
  echo "check_antenna_strict: FAIL: no antenna deck under \$PDK_ROOT"
  exit 1
fi
if [ ! -f "$gds" ]; then
  echo "check_antenna_strict: FAIL: $gds does not exist"
  exit 1
fi
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# Write the stricter deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"
for pattern in '"d" => diode, var =>' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$out/antenna_strict.drc"; then
    echo "check_antenna_strict: FAIL: the deck no longer has the lines that this script changes"
    exit 1
  fi
done

# Run it
echo "check_antenna_strict: $gds ($top), report in $out/antenna.lyrdb"
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 || {
  tail -20 "$out/antenna.log"
  echo "check_antenna_strict: FAIL: klayout stopped"
  exit 1
}
if [ ! -s "$out/antenna.lyrdb" ]; then
  echo "check_antenna_strict: FAIL: no report written"
  exit 1
fi

# Count the markers of each rule
python3 - "$out/antenna.lyrdb" <<'PYTHON'
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"check_antenna_strict: {category}: {count}")
total = sum(counts.values())
if total:
    sys.exit(f"check_antenna_strict: FAIL: {total} antenna markers")
print("check_antenna_strict: PASS: no antenna marker")
PYTHON
