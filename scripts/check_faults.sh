#!/bin/sh
# Project checks on their faulty cases
set -u
cases=tests/cases/checks
out=build/dft/faults
mkdir -p "$out"
caught=0
missed=0

# Run a check that must fail and print the words that tell why
expect_failure() {
    name=$1
    words=$2
    shift 2
    if "$@" > "$out/$name.log" 2>&1; then
        echo "check_faults: $name passed a faulty case (log $out/$name.log)"
        missed=$((missed + 1))
    elif grep -q "$words" "$out/$name.log"; then
        echo "check_faults: $name failed as it must: $(grep -m1 "$words" "$out/$name.log")"
        caught=$((caught + 1))
    else
        echo "check_faults: $name failed without '$words' (log $out/$name.log)"
        missed=$((missed + 1))
    fi
}

# Floorplan: rotated ring bank, pins on wrong edges, unscanned flop
expect_failure floorplan "FAIL ring 0" python3 scripts/check_floorplan.py \
    --floorplan $cases/floorplan_bad.def --placed $cases/floorplan_bad.def

# Clock: capture flop clocked before its SRAM
expect_failure clock "FAIL u_macro port A" env CLOCK_DEF=$cases/clock_bad.def CLOCK_SDC_DIR=$cases/clock_sdc CLOCK_OUT=$out/clock \
    openroad -exit -no_init scripts/check_clock.tcl

# TopMetal2: two wide straps 3 um apart
${PYTHON_EXE:-python3} $cases/make_tm2_bad.py $out/tm2_bad.gds
expect_failure tm2 "FAIL 1 TM2.bR" ${PYTHON_EXE:-python3} scripts/check_tm2.py $out/tm2_bad.gds

# Scan shift: a flop whose scan enable is tied low, and an SRAM enable on a flop
expect_failure scan_sce "chain 5 bit" python3 scripts/scan_shift.py $cases/scan_bad_sce.v --out $out/scan_sce
expect_failure scan_men "SRAM enables" python3 scripts/scan_shift.py $cases/scan_bad_men.v --out $out/scan_men

# Equivalence: an inverted data input
mkdir -p "$out/no_stages"
expect_failure equiv "NOT-EQUIVALENT" tools/equiv.sh $cases/equiv_bad.v "$out/no_stages" "$out/equiv" $cases/equiv_rtl.sv

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
