#!/bin/bash
# Self-test of the scan flush's flop count

set -u

netlist=${1:?usage: tests/scan_shift/selftest.sh NETLIST DIR}
dir=${2:?usage: tests/scan_shift/selftest.sh NETLIST DIR}
mkdir -p "$dir"
failures=0
cases=0

# Write a copy with the first spare flop renamed as a design flop
rename() {
    python3 - "$netlist" "$dir/$1.v" <<'PY'
import re, sys
source, out = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"^\s*sg13g2_sdfrbpq_\d+\s+(spare_\d+_\d+_\d+)\s*\(", re.M)
match = pattern.search(text)
if not match:
    sys.exit("scan_shift selftest: no spare flop found")
start, end = match.span(1)
open(out, "w").write(text[:start] + "unchained_flop" + text[end:])
print("scan_shift selftest: %s renamed unchained_flop" % match.group(1))
PY
}

# Run the flush on a bad copy, which must fail with the given reason
expect_fail() {
    local name=$1 reason=$2
    cases=$((cases + 1))
    echo "scan_shift selftest: running the flush on $name"
    if python3 scripts/scan_shift.py "$dir/$name.v" --out "$dir/$name" > "$dir/$name.log" 2>&1; then
        echo "scan_shift selftest: FAIL $name, it passed"
        failures=$((failures + 1))
    elif ! grep -qF "$reason" "$dir/$name.log"; then
        echo "scan_shift selftest: FAIL $name, it failed without '$reason':"
        tail -n 2 "$dir/$name.log"
        failures=$((failures + 1))
    else
        echo "scan_shift selftest: pass $name ($(grep -F "$reason" "$dir/$name.log"))"
    fi
}

python3 tests/scan_shift/edit_netlist.py "$netlist" splice "$dir/unused_spare_chained.v" || exit 1
expect_fail unused_spare_chained "FAIL, 0 scan flops off the chains, 0 used spare flops off them, 1 unused spare flops on them"
rename unchained_flop || exit 1
expect_fail unchained_flop "FAIL, 1 scan flops off the chains, 0 used spare flops off them, 0 unused spare flops on them"
python3 tests/scan_shift/edit_netlist.py "$netlist" unchain "$dir/used_spare_unchained.v" || exit 1
expect_fail used_spare_unchained "FAIL, 0 scan flops off the chains, 1 used spare flops off them, 0 unused spare flops on them"

if [ "$failures" -ne 0 ]; then
    echo "scan_shift selftest: FAIL, $failures of $cases cases"
    exit 1
fi
echo "scan_shift selftest: PASS, $cases cases"
