#!/bin/bash
# Four-state check against a netlist copy with one reset cut
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/sim_xcheck_netlist_selftest.sh OUT NETLIST.v [PORT]"
  exit 2
fi
out=$1
netlist=$2
port=${3:-m_axis_tuser}
rm -rf "$out"
mkdir -p "$out"

# tie off the reset input of the port's output flop in a copy
python3 model/bench.py cut-reset --port "$port" "$netlist" "$out/ppu.v" || exit 1
echo "sim_xcheck_netlist_selftest: broken copy in $out/ppu.v"

# the run must fail on an unknown control output
tools/sim_bench.sh poppy "$out" xcheck "$out/ppu.v"
if ! grep -q "ERROR cycle [0-9]*: unknown" "$out/test=xcheck.log"; then
  echo "sim_xcheck_netlist_selftest: FAIL, no unknown control output was reported on the broken copy"
  exit 1
fi
grep -m 3 "ERROR cycle" "$out/test=xcheck.log"
echo "sim_xcheck_netlist_selftest: pass, the four-state check failed on the broken copy"
