#!/bin/bash
# Self-test of the spare pool check

set -eu

dir=${1:?usage: tests/spare_pool/selftest.sh DIR}
here=$(dirname "$0")
script=$here/../../scripts/spare_pool.py
cell_lef=${FLOW_HOME:-}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
if [ -z "${FLOW_HOME:-}" ] || [ ! -r "$cell_lef" ]; then
    echo "spare_pool selftest: FAILED, no cell LEF at '$cell_lef' (set FLOW_HOME)"
    exit 1
fi
cases=0
failures=0

# Write the test layouts
mkdir -p "$dir"
python3 "$here/make_cases.py" --lef "$cell_lef" "$dir"

pass() {
    echo "spare_pool selftest: pass $1 ($2)"
}

fail() {
    echo "spare_pool selftest: FAIL $1 ($2)"
    failures=$((failures + 1))
}

run_check() {
    local name=$1 settings=$2
    status=0
    python3 "$script" "$dir/$name.def" --settings "$dir/$settings" --lef "$cell_lef" "$dir/block.lef" \
        --out "$dir/$name.txt" >"$dir/$name.log" 2>&1 || status=$?
}

# Run one bad layout
# The check must exit 1 with its report complete, and one of its FAIL lines
# must give this case's reason, so a crash or a reason of another case
# doesn't count as a rejection.
expect_fail() {
    local name=$1 settings=$2 reason=$3
    cases=$((cases + 1))
    run_check "$name" "$settings"
    if [ "$status" -ne 1 ]; then
        fail "$name" "exit $status, expected 1"
    elif grep -q Traceback "$dir/$name.log"; then
        fail "$name" "the check crashed, see $dir/$name.log"
    elif ! tail -n 1 "$dir/$name.log" | grep -q '^spare_pool: FAIL, '; then
        fail "$name" "the report doesn't end with a FAIL line"
    elif ! cmp -s "$dir/$name.log" "$dir/$name.txt"; then
        fail "$name" "the report file differs from the output"
    elif ! grep -qF -- "spare_pool: FAIL, $reason" "$dir/$name.log"; then
        fail "$name" "no '$reason' in: $(grep -F 'FAIL, ' "$dir/$name.log" | tr '\n' ' ')"
    else
        pass "$name" "$(grep -F "FAIL, $reason" "$dir/$name.log" | head -n 1 | sed 's/^spare_pool: FAIL, //')"
    fi
}

# Check the bad layouts
expect_fail no_pool settings.tcl "no pool"
expect_fail missing_type settings.tcl "cluster 1_0 has no sg13g2_a22oi_1"
expect_fail wrong_count settings.tcl "cluster 2_1 has 3 sg13g2_nand2_1, the rule 2"
expect_fail loaded_output settings.tcl "spare_0_1_2 (sg13g2_nand2_1) output Y drives 1 input"
expect_fail tie_over_limit settings.tcl "spare_0_0_22 (sg13g2_tielo) drives 8 inputs, over the limit of 7"
expect_fail spread settings.tcl "cluster 2_0 spans 216.8 x 15.1 um, over 80 x 80 um"
expect_fail missing_cluster settings.tcl "no cluster at column 3 row 1"
expect_fail high_share settings.tcl "share 2.26 % is outside 0.8 to 1.5 %"
expect_fail untied_input settings.tcl "spare_2_0_4 (sg13g2_nor2_1) input A is not tied by its cluster"
expect_fail flop_clock settings.tcl \
    "spare_1_1_17 (sg13g2_sdfrbpq_1) CLK does not come from the clock gate of its cluster"
expect_fail diode_on_net settings.tcl "spare_3_1_21 (sg13g2_antennanp) pin A is on net net_000010"
expect_fail extra_tie settings.tcl "cluster 0_1 has 7 sg13g2_tielo for 42 tied-low inputs, which need 6"
expect_fail close_clusters settings.tcl "clusters 0_1 and 1_1 are"
expect_fail bad_name settings.tcl "spare_x_0_0 bears the spare prefix but not the form spare_COLUMN_ROW_INDEX"
expect_fail outside_grid settings.tcl "spare_4_0_0 lies outside the 4 x 2 grid"

# Check the bad inputs
cp "$dir/good.def" "$dir/no_reach.def"
expect_fail no_reach no_reach.tcl "setting spare_reach is missing from $dir/no_reach.tcl"
expect_fail unknown_master settings.tcl "DEF line 15371: master sg13g2_unknown_1 of u_core.stray is in no LEF"
expect_fail unparsed settings.tcl "DEF line 150: COMPONENTS line '+ PLACED ( 0 0 ) N ;' not understood"
expect_fail truncated settings.tcl "DEF ends inside NETS"

# Check the good layout
# Its count of logic cells leaves out the pool, the macro, ties, diodes,
# fill and decap, and counts the buffer that the clock tree put behind the
# clock gate of cluster 3_0.
cases=$((cases + 1))
run_check good settings.tcl
logic=$(cat "$dir/good_logic.txt")
if [ "$status" -ne 0 ]; then
    fail good "exit $status: $(grep -F 'FAIL' "$dir/good.log" | tr '\n' ' ')"
elif ! tail -n 1 "$dir/good.log" | grep -q '^spare_pool: PASS, 8 clusters, 232 cells'; then
    fail good "no PASS line for 8 clusters of 29 cells"
elif ! grep -q "^spare_pool: share 168 spare logic cells of $logic logic cells" "$dir/good.log"; then
    fail good "the share line doesn't count $logic logic cells"
elif ! grep -qE '^spare_pool: cluster 1_1 +centre +349\.4 +393\.1 um' "$dir/good.log"; then
    fail good "cluster 1_1 is not reported where it was moved, beside the macro"
else
    pass good "$(tail -n 1 "$dir/good.log" | sed 's/^spare_pool: PASS, //')"
fi

# Report the result
if [ "$failures" -ne 0 ]; then
    echo "spare_pool selftest: FAILED, $failures of $cases cases"
    exit 1
fi
echo "spare_pool selftest: PASSED, $cases cases"
