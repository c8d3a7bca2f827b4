#!/bin/sh
# Equivalence of the folded RTL's netlist with an ECO netlist
set -eu
if [ $# -ne 4 ]; then
  echo "usage: tools/fold_equiv.sh GOLDEN.v ECO_NETLIST.v MAP.tsv OUT"
  exit 2
fi
golden=$1
netlist=$2
map=$3
out=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
real=$(realpath "$out")
rm -rf "$real/in" "$real/report.json" "$real/equiv.log"
mkdir -p "$real/in"

# Copy the inputs one folder below the job, outside any link
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$real/in/cells.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" "$real/in/sram_1p.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" "$real/in/sram_2p.lib"
cp tools/fold_equiv.yaml "$real/job.yaml"

# Drop the scan outputs, and name the spare flops after their registers
python3 scripts/drop_outputs.py "$golden" "$real/in/golden.v" scan_out
python3 scripts/fold_map.py rename --map "$map" "$netlist" "$real/named.v"
python3 scripts/drop_outputs.py "$real/named.v" "$real/in/net.v" scan_out
rm "$real/named.v"

# Prove the two netlists equal
echo "fold_equiv: proving $netlist against $golden with the map $map"
cd "$real"
status=0
eqcheck --config job.yaml || status=$?
grep -E "diagnosis|Verdict" equiv.log | cut -c1-400 || true

if [ "$status" -eq 0 ]; then
  echo "fold_equiv: PASS equivalent"
elif [ "$status" -eq 1 ]; then
  echo "fold_equiv: FAIL the netlists differ (exit 1)"
else
  echo "fold_equiv: FAIL no answer (exit $status)"
fi
[ "$status" -eq 0 ]
