#!/bin/bash
# The kit's antenna deck made strict, run on a GDS with its blocks' own
# layout inside. The kit's deck counts a diffusion (a driver or a diode) on
# a net for every layer once it is joined by any layer; this copy counts it
# only from the layer that joins it, and judges every net by the ratio
# without a diode (Ant.b, Ant.d), which is how the layers are made.
#   tests/antenna_strict.sh GDS TOP FOLDER THREADS
# Writes FOLDER/strict.drc, FOLDER/antenna.lyrdb and FOLDER/antenna.log,
# prints the markers by rule and exits 1 on any marker or on a run that
# cannot be read.
set -euo pipefail
gds=$1; top=$2; folder=$3; threads=$4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$folder"
[ -f "$gds" ] || { echo "antenna_strict: no $gds"; exit 1; }
# KLayout takes a relative report path from the layout's folder
gds=$(realpath "$gds"); folder=$(realpath "$folder")
rm -f "$folder/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$folder/strict.drc"
# each of the four edits must have been made, or the kit's deck has changed
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "^script_dir = '"; do
  grep -q -- "$pattern" "$folder/strict.drc" || { echo "antenna_strict: the deck has no line for: $pattern"; exit 1; }
done
klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$folder/antenna.lyrdb" -rd threads="$threads" > "$folder/antenna.log" 2>&1 || \
  { tail -5 "$folder/antenna.log"; echo "antenna_strict: klayout failed"; exit 1; }
# KLayout exits with 0 when the report cannot be written
if grep -q '^ERROR' "$folder/antenna.log"; then
  grep '^ERROR' "$folder/antenna.log" | head -3; echo "antenna_strict: klayout reported an error"; exit 1
fi
python3 - "$folder/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
names = [c.findtext("name") for c in root.find("categories").iter("category")]
needed = ["Ant.b_" + m for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
needed += ["Ant.d_" + v for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
missing = [n for n in needed if n not in names]
if missing:
    print("antenna_strict: the report has no rule " + ", ".join(missing))
    sys.exit(1)
counts = {}
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    counts[category] = counts.get(category, 0) + 1
for name in names:
    if counts.get(name):
        print("FAIL %s: %d markers" % (name, counts[name]))
total = sum(counts.values())
print("antenna_strict: %d rules, %d markers" % (len(names), total))
sys.exit(1 if total else 0)
PY
