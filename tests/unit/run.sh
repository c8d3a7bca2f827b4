#!/bin/sh
# Vector slice and energy unit tests

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl/unit}
rtl=$root/rtl
unit=$root/tests/unit
mkdir -p "$out"

arithmetic="$rtl/ppu_booth_partial_products.sv $rtl/ppu_compressor_tree.sv $rtl/ppu_compressor_3to2.sv $rtl/ppu_compressor_4to2.sv $rtl/ppu_prefix_adder.sv $rtl/ppu_clock_gate.sv $root/tests/models/sg13g2_slgcp_1.v"
options="--binary --timing -j 4 -Wall -Wno-fatal"

# Run the slice at both lane counts
for lanes in 8 4; do
  echo "unit: vector slice, LANES=$lanes: writing vectors"
  python3 "$unit/datapath_vectors.py" --lanes "$lanes" --seed "$lanes" --slice "$out/slice$lanes.txt"
  echo "unit: vector slice, LANES=$lanes: building"
  verilator $options -GLANES="$lanes" --top-module vector_slice_tb --Mdir "$out/slice$lanes" -o sim \
    "$unit/vector_slice_tb.sv" "$rtl/ppu_vector_slice.sv" $arithmetic > "$out/slice$lanes.build.log" 2>&1
  echo "unit: vector slice, LANES=$lanes: running"
  "$out/slice$lanes/sim" +vectors="$out/slice$lanes.txt" +verilator+rand+reset+2
done

# Run the energy unit
echo "unit: energy unit: writing vectors"
python3 "$unit/datapath_vectors.py" --seed 3 --energy "$out/energy.txt"
echo "unit: energy unit: building"
verilator $options --top-module energy_calc_tb --Mdir "$out/energy" -o sim \
  "$unit/energy_calc_tb.sv" "$rtl/ppu_energy_calc.sv" "$rtl/ppu_multiply_round.sv" $arithmetic > "$out/energy.build.log" 2>&1
echo "unit: energy unit: running"
"$out/energy/sim" +vectors="$out/energy.txt" +verilator+rand+reset+2

echo "unit: PASS"
