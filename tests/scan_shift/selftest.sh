#!/bin/bash
# Self-test of the scan flush's flop count

set -u

netlist=${1:?usage: tests/scan_shift/selftest.sh NETLIST DIR}
dir=${2:?usage: tests/scan_shift/selftest.sh NETLIST DIR}
mkdir -p "$dir"
failures=0

# Write a copy with the first chained flop or the first spare flop renamed
rename() {
    python3 - "$netlist" "$dir/$1.v" "$2" "$3" <<'PY'
import re, sys
source, out, kind, name = sys.argv[1:]
pattern = re.compile(r"^\s*sg13g2_sdfrbpq_\d+\s+(\\\S+|\w+)\s*\(", re.M)
for match in pattern.finditer(open(source).read()):
    if match.group(1).startswith("spare_") == (kind == "spare"):
        break
else:
    sys.exit("scan_shift selftest: no %s flop found" % kind)
text = open(source).read()
start, end = match.span(1)
open(out, "w").write(text[:start] + name + text[end:])
print("scan_shift selftest: %s renamed %s" % (match.group(1), name))
PY
}

# Run the flush on a bad copy, which must fail with the given reason
expect_fail() {
    local name=$1 reason=$2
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

rename chained_spare chained spare_99_99_0 || exit 1
expect_fail chained_spare "FAIL, 0 scan flops off the chains, 1 spare flops on them"
rename unchained_flop spare unchained_flop || exit 1
expect_fail unchained_flop "FAIL, 1 scan flops off the chains, 0 spare flops on them"

if [ "$failures" -ne 0 ]; then
    echo "scan_shift selftest: FAIL, $failures of 2 cases"
    exit 1
fi
echo "scan_shift selftest: PASS, 2 cases"
