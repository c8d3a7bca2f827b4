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
    shift 2
    status=0
    python3 "$script" "$dir/$name.def" --settings "$dir/$settings" --lef "$cell_lef" "$dir/block.lef" \
        --out "$dir/$name.txt" "$@" >"$dir/$name.log" 2>&1 || status=$?
}

# Run one bad layout
# The check must exit 1 with its report complete, and one of its FAIL lines
# must give this case's reason, so a crash or a reason of another case
# doesn't count as a rejection.
expect_fail() {
    local name=$1 settings=$2 reason=$3
    shift 3
    cases=$((cases + 1))
    run_check "$name" "$settings" "$@"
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

# Check the bad ECOs against the good layout as their base
base=(--eco "$dir/good.def")
expect_fail eco_moved settings.tcl \
    "spare_2_1_5 (sg13g2_nor2_1) stands at 769.920 381.780 N in the base and at 770.400 381.780 N in the ECO layout" \
    "${base[@]}"
expect_fail eco_turned settings.tcl \
    "spare_3_1_13 (sg13g2_o21ai_1) stands at 1096.320 381.780 N in the base and at 1096.320 381.780 FN in the ECO layout" \
    "${base[@]}"
expect_fail eco_master settings.tcl "spare_0_1_3 is sg13g2_nand2_1 in the base and sg13g2_nand2_2 in the ECO layout" \
    "${base[@]}"
expect_fail eco_added settings.tcl "spare_0_0_29 (sg13g2_inv_1) is not in the base" "${base[@]}"
expect_fail eco_missing settings.tcl "spare_3_1_21 (sg13g2_antennanp) of the base is not in the ECO layout" \
    "${base[@]}"
expect_fail eco_open_input settings.tcl "spare_0_0_2 (sg13g2_nand2_1) is used, and its input B is on no net" \
    "${base[@]}"
expect_fail eco_floating_input settings.tcl \
    "spare_0_0_2 (sg13g2_nand2_1) is used, and its input B is on net eco_floating, which has no driver" "${base[@]}"
expect_fail eco_unloaded settings.tcl "spare_0_0_2 (sg13g2_nand2_1) is used, and its output Y drives no input" \
    "${base[@]}"
expect_fail eco_closed_gate settings.tcl \
    "spare_1_0_17 (sg13g2_sdfrbpq_1) is used, and the clock gate spare_1_0_16 of its cluster is held closed" \
    "${base[@]}"
expect_fail eco_tied_gate settings.tcl \
    "spare_1_0_16 (sg13g2_slgcp_1) is used, and its GATE is on neither a design net nor the tie-high net of its cluster" \
    "${base[@]}"
expect_fail eco_tied_flop settings.tcl \
    "spare_1_0_17 (sg13g2_sdfrbpq_1) is used, and its D is held by the tie cell spare_1_0_27" "${base[@]}"
cp "$dir/eco_used.def" "$dir/eco_no_base.def"
expect_fail eco_no_base settings.tcl "can't read the DEF $dir/no_base.def" --eco "$dir/no_base.def"
cp "$dir/eco_used.def" "$dir/eco_cut_base.def"
expect_fail eco_cut_base settings.tcl "base DEF ends inside NETS" --eco "$dir/truncated.def"

# Check the used spares without and with the base
# Without a base every used spare is a fault of the unused rule.
cp "$dir/eco_used.def" "$dir/eco_used_plain.def"
expect_fail eco_used_plain settings.tcl "spare_0_0_2 (sg13g2_nand2_1) input A is not tied by its cluster"
cases=$((cases + 1))
run_check eco_used settings.tcl "${base[@]}"
if [ "$status" -ne 0 ]; then
    fail eco_used "exit $status: $(grep -F 'FAIL' "$dir/eco_used.log" | tr '\n' ' ')"
elif ! tail -n 1 "$dir/eco_used.log" | grep -q '^spare_pool: PASS, 8 clusters, 232 cells, 11 used, '; then
    fail eco_used "no PASS line for 8 clusters of 29 cells with 11 used"
elif ! grep -qE '^spare_pool: sg13g2_sdfrbpq_1 +32 +4 +2 +30 ' "$dir/eco_used.log"; then
    fail eco_used "the type table doesn't give 2 flops used and 30 free"
elif ! grep -qE '^spare_pool: 0_0 +sg13g2_nor2_1 +2  spare_0_0_4 spare_0_0_5$' "$dir/eco_used.log"; then
    fail eco_used "the two used nor2 of cluster 0_0 are not listed"
elif ! grep -qE '^spare_pool: 0_1 +sg13g2_mux2_1 +1  spare_0_1_10$' "$dir/eco_used.log"; then
    fail eco_used "the partly used multiplexer of cluster 0_1 is not listed"
elif ! grep -qE '^spare_pool: 1_0 +sg13g2_slgcp_1 +1  spare_1_0_16$' "$dir/eco_used.log"; then
    fail eco_used "the opened clock gate of cluster 1_0 is not listed"
else
    pass eco_used "$(tail -n 1 "$dir/eco_used.log" | sed 's/^spare_pool: PASS, //')"
fi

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
