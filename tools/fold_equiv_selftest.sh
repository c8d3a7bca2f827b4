#!/bin/sh
# Fold proof on a netlist whose two registers trade their data
set -euf
if [ $# -ne 5 ]; then
  echo "usage: tools/fold_equiv_selftest.sh GOLDEN.v ECO_NETLIST.v MAP.tsv SWAP.txt OUT"
  exit 2
fi
golden=$1
netlist=$2
map=$3
swap=$4
out=$5
mkdir -p "$out"

# Make the faulty copy
python3 scripts/fold_map.py swap-data --map "$map" --swap "$swap" "$netlist" "$out/swapped.v"

# Run the proof, which must fail
if tools/fold_equiv.sh "$golden" "$out/swapped.v" "$map" "$out/equiv"; then
  echo "fold_equiv_selftest: FAILED, the swapped netlist passed"
  exit 1
fi

# The failure must name both swapped registers as points that differ
points=$(grep "diagnosis: points that differ" "$out/equiv/equiv.log" || true)
for name in $(grep -v '^#' "$swap"); do
  case "$points" in
    *"$name:data"*) ;;
    *) echo "fold_equiv_selftest: FAILED, the proof failed without naming $name as a point that differs"; exit 1 ;;
  esac
done
echo "fold_equiv_selftest: $points" | sed 's/.*diagnosis: /fold_equiv_selftest: /'
echo "fold_equiv_selftest: PASSED, the swapped netlist failed at the swapped registers"
rm -f "$out/swapped.v"
