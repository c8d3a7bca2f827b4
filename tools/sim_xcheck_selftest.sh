#!/bin/bash
# Four-state check against a copy of the RTL that never sees reset
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: tools/sim_xcheck_selftest.sh OUT"
  exit 2
fi
out=$1
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

# tie the reset high behind the rst_n pin of the copy
python3 - "$out/rtl/ppu.sv" <<'PY' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
header = re.search(r"module ppu\b.*?\);", text, flags=re.S)
if not header or not re.search(r"\brst_n\b", header.group(0)):
    sys.exit("sim_xcheck_selftest: rst_n port of ppu not found")
body = text[header.end():]
body, uses = re.subn(r"(?<!\.)\brst_n\b", "reset_tied_high", body)
if uses == 0:
    sys.exit("sim_xcheck_selftest: rst_n is not used in ppu")
tie = "\n  logic reset_tied_high;\n  assign reset_tied_high = 1'b1;\n"
open(path, "w").write(text[:header.end()] + tie + body)
PY
echo "sim_xcheck_selftest: broken copy in $out/rtl, reset tied high"

# the run must fail on an unknown control output
tools/sim_bench.sh poppy "$out" xcheck "$out/rtl"
if ! grep -q "ERROR cycle [0-9]*: unknown" "$out/test=xcheck.log"; then
  echo "sim_xcheck_selftest: FAIL, no unknown control output was reported on the broken copy"
  exit 1
fi
grep -m 3 "ERROR cycle" "$out/test=xcheck.log"
echo "sim_xcheck_selftest: pass, the four-state check failed on the broken copy"
