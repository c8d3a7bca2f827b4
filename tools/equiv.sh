#!/bin/sh
# Equivalence of the last netlist with the RTL
set -eu
netlist=$1
stages=$2
out=$3
shift 3
top=${EQUIV_TOP:-ppu}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
real=$(realpath "$out")
rm -rf "$real/in" "$real/report.json"
mkdir -p "$real/in"

# Copy the inputs one folder below the job, outside any link
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$real/in/cells.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" "$real/in/sram_1p.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" "$real/in/sram_2p.lib"
cp -r "$(realpath "$stages")" "$real/in/stages"
python3 scripts/drop_outputs.py "$netlist" "$real/in/net.v" scan_out
sed "s/'ppu'/'$top'/" tools/equiv.yaml > "$real/job.yaml"

# Write the reference without the scan outputs
echo "equiv: writing the reference"
gatesyn ref --top "$top" --lib "$real/in/cells.lib" --lib "$real/in/sram_1p.lib" --lib "$real/in/sram_2p.lib" \
    --remove-port scan_out --findings "$real/findings.txt" -o "$real/in/ref.v" "$@"

# Prove the netlist equal
echo "equiv: proving $netlist against the RTL"
cd "$real"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: exit $status (only 0 passes)"
exit $status
