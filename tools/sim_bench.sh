#!/bin/bash
# Testbench runs in the simulators
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/sim_bench.sh poppy|verilator OUT [sign-off|xcheck] [RTL_FOLDER|NETLIST.v] [DESIGN.json]"
  exit 2
fi
simulator=$1
out=$2
set_name=${3:-sign-off}
rtl=${4:-}
design_json=${5:-design.json}
period=7.692
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc

# A netlist runs with the kit's cell models, whose specify blocks are left out.
design=()
[ -n "$rtl" ] && design=(--rtl "$rtl")
timing=()
if [[ "$rtl" == *.v ]]; then
  if [ "$simulator" != poppy ]; then
    echo "sim_bench: a netlist runs in Poppy only"
    exit 2
  fi
  design=(--netlist "$rtl")
  timing=(-nospecify)
fi

# file list and runs
python3 model/bench.py files --design "$design_json" "${design[@]}" > "$out/files.f" || exit 1
mapfile -t runs < <(python3 model/bench.py runs --design "$design_json" --set "$set_name")
top=$(python3 model/bench.py top --design "$design_json") || exit 1
echo "sim_bench: $simulator on ${design[1]:-the RTL} of $design_json, ${#runs[@]} runs, logs in $out"

# build once for Verilator, as sign-off does
if [ "$simulator" = verilator ]; then
  echo "sim_bench: building with Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -j 4 -Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.txt" 2>&1; then
    grep -m 20 "%Error" "$out/build.txt"
    echo "sim_bench: Verilator build failed"
    exit 1
  fi
fi

# run every entry from the project's root
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(python3 model/bench.py name $plusargs)
  log="$out/$name.log"
  echo "sim_bench: run $name"
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/bench" $plusargs +period_ns=$period > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 120 poppy sim "${timing[@]}" -f "$out/files.f" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 \
      --build-threads 4 --cache "$out/cache" $plusargs +period_ns=$period > "$log" 2>&1
  fi
  echo $? > "$out/$name.rc"
done
end=$(date +%s.%N)
echo "sim_bench: all runs took $(echo "$end - $start" | bc) s"

# verdict per run
python3 model/bench.py verdict "$out"/*.log
