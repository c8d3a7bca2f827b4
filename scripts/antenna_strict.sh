#!/bin/bash
# Stricter antenna check
#
# usage: scripts/antenna_strict.sh LAYOUT.gds TOPCELL OUT_DIR
#
# The kit's antenna deck takes a net as protected when any diode is on it,
# even one that only a higher metal reaches. This copy of the deck, made
# afresh in OUT_DIR, counts a diode only on the layers that already join it
# to the gate, so a net is judged at each layer as the wafer is built.

set -euo pipefail

gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
klayout=${KLAYOUT:-klayout}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Derive the stricter deck
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"

# Stop if the kit's deck no longer has the lines that are changed
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/antenna_strict.drc"; then
        echo "antenna_strict: the kit's deck did not take the change to: $pattern"
        exit 2
    fi
done

# Run it
echo "antenna_strict: checking $gds ($top) with $threads threads"
start=$(date +%s)
"$klayout" -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna_strict.lyrdb" -rd threads="$threads" > "$out/antenna_strict.log" 2>&1
echo "antenna_strict: deck finished in $(( $(date +%s) - start )) s"

# Count the markers of each rule, and fail on any
python3 - "$out/antenna_strict.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print("antenna_strict: %-24s %d" % (rule, count))
print("antenna_strict: %d markers" % sum(counts.values()))
sys.exit(1 if counts else 0)
EOF
