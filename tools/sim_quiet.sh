#!/bin/bash
# Quiet-point and reset-closure bench in the simulators
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/sim_quiet.sh poppy|verilator OUT [DESIGN.json]"
  exit 2
fi
simulator=$1
out=$2
design_json=${3:-design.json}
bench=tb/ppu_quiet_tb.sv
top=ppu_quiet_tb
runs=(cut_record cut_basis cut_map_header cut_map_beat cut_unknown record_continues record_gap record_pause
      cut_by_map cut_by_record map_cut cut_waiting
      reset_event reset_bist_read reset_bist_mode reset_header)
case "$simulator" in
  poppy|verilator) ;;
  *) echo "sim_quiet: unknown simulator $simulator"; exit 2 ;;
esac
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc

# judge the runs in run order
verdict() {
  local logs=()
  for name in "${runs[@]}"; do
    logs+=("$out/$name.log")
  done
  python3 model/bench.py verdict "${logs[@]}"
}

# Give every run a failed log when nothing can run, so that the table still lists them.
fail_all() {
  echo "sim_quiet: $1"
  for name in "${runs[@]}"; do
    echo "sim_quiet: $1" > "$out/$name.log"
    echo 1 > "$out/$name.rc"
  done
  if [ -f model/bench.py ]; then
    verdict
  else
    echo "0 passed, ${#runs[@]} failed"
  fi
  exit 1
}

# take the design's file list, with this bench in place of the main one
for needed in model/bench.py "$design_json" "$bench"; do
  [ -f "$needed" ] || fail_all "missing $needed"
done
python3 model/bench.py files --design "$design_json" > "$out/design.f" || fail_all "no file list from $design_json"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json" \
  > "$out/main_bench.f" || fail_all "no bench files in $design_json"
{
  grep '^+' "$out/design.f"
  echo "$bench"
  grep -v '^+' "$out/design.f" | grep -vxF -f "$out/main_bench.f"
} > "$out/files.f"
echo "sim_quiet: $simulator on the RTL of $design_json, ${#runs[@]} runs, logs in $out"

# build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "sim_quiet: building with Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -j 4 -Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.txt" 2>&1; then
    grep -m 20 "%Error" "$out/build.txt"
    fail_all "Verilator build failed, see $out/build.txt"
  fi
fi

# Verilator stops at the first $error unless its limit is raised, and then never prints the verdict.
start=$(date +%s.%N)
for name in "${runs[@]}"; do
  log="$out/$name.log"
  echo "sim_quiet: run $name"
  if [ "$simulator" = verilator ]; then
    timeout 120 "$out/obj/bench" +test="$name" +verilator+error+limit+100 > "$log" 2>&1
  else
    timeout 120 poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 \
      --build-threads 4 --cache "$out/cache" +test="$name" > "$log" 2>&1
  fi
  code=$?
  [ $code -eq 124 ] && echo "sim_quiet: $name timed out after 120 s" >> "$log"
  echo $code > "$out/$name.rc"
done
end=$(date +%s.%N)
echo "sim_quiet: all runs took $(echo "$end - $start" | bc) s"

verdict
