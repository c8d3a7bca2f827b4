#!/bin/bash
# Self-test of the floorplan check's scan rule on an ECO layout

set -u

floorplan=${1:?usage: tests/floorplan_check/selftest.sh FLOORPLAN.def LAYOUT.def DIR}
layout=${2:?usage: tests/floorplan_check/selftest.sh FLOORPLAN.def LAYOUT.def DIR}
dir=${3:?usage: tests/floorplan_check/selftest.sh FLOORPLAN.def LAYOUT.def DIR}
mkdir -p "$dir"
failures=0
cases=0

# Run the check on a bad copy, which must fail with the given line
expect_fail() {
    local name=$1 reason=$2
    cases=$((cases + 1))
    echo "floorplan selftest: $name"
    if ! python3 tests/floorplan_check/edit_def.py "$layout" "$name" "$dir/$name.def" > "$dir/$name.log" 2>&1; then
        echo "floorplan selftest: FAIL $name, no bad copy could be written:"
        tail -n 1 "$dir/$name.log"
        failures=$((failures + 1))
        return
    fi
    head -n 1 "$dir/$name.log"
    if python3 scripts/check_floorplan.py --floorplan "$floorplan" --placed "$dir/$name.def" >> "$dir/$name.log" 2>&1; then
        echo "floorplan selftest: FAIL $name, the check passed"
        failures=$((failures + 1))
    elif ! grep -q "$reason" "$dir/$name.log"; then
        echo "floorplan selftest: FAIL $name, it failed without '$reason'"
        failures=$((failures + 1))
    else
        echo "floorplan selftest: pass $name ($(grep -m1 "$reason" "$dir/$name.log"))"
    fi
    rm -f "$dir/$name.def"
}

expect_fail unchain "FAIL 1 used spare flops off the chains"
expect_fail splice "FAIL 1 unused spare flops on a chain"

if [ "$failures" -ne 0 ]; then
    echo "floorplan selftest: FAIL, $failures of $cases cases"
    exit 1
fi
echo "floorplan selftest: PASS, $cases cases"
