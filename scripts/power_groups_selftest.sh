#!/bin/bash
# Self-test of the power groups

set -eu

dir=${1:?usage: scripts/power_groups_selftest.sh DIR}
script=$(dirname "$0")/power_groups.py
mkdir -p "$dir"
cases=0
failures=0

row() {
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$@"
}

pass() {
    echo "power_groups_selftest: pass $1 ($2)"
}

fail() {
    echo "power_groups_selftest: FAIL $1 ($2)"
    failures=$((failures + 1))
}

# Run one bad table
# The message must be one line on stderr that names the table and the
# line, so a traceback or a silent exit does not count as a rejection.
expect_fail() {
    local name=$1 table=$2 message=$3 status=0
    cases=$((cases + 1))
    python3 "$script" "$table" >"$dir/$name.out" 2>"$dir/$name.err" || status=$?
    if [ "$status" -ne 1 ]; then
        fail "$name" "exit $status, expected 1"
    elif [ "$(wc -l <"$dir/$name.err")" -ne 1 ]; then
        fail "$name" "$(wc -l <"$dir/$name.err") lines on stderr, expected 1"
    elif ! grep -qF -- "$message" "$dir/$name.err"; then
        fail "$name" "no '$message' in: $(cat "$dir/$name.err")"
    else
        pass "$name" "$(cat "$dir/$name.err")"
    fi
}

# Build the good table
# One or more rows per group, escaped names, a negative diode value and a
# capture delay buffer on a plain buffer cell to exercise the precedence.
good=$dir/good.tsv
{
    row instance cell internal_w switching_w leakage_w total_w
    row 'u_basis.g_bank[0].u_macro' RM_IHPSG13_1P_512x64_c2_bm_bist 3e-3 1e-3 1e-5 4.01e-3
    row 'u_ring.g_bank[1].u_macro' RM_IHPSG13_2P_512x32_c2_bm_bist 0.002 0.0005 0.00001 0.00251
    row 'u_formatter.fifo\[0\]\[3\]$_DFFE_PP_' sg13g2_sdfrbpq_1 1e-4 2e-4 1e-6 3.01e-4
    row 'g_slice\[2\].u_slice.multiply_sum\[5\]$_DFF_P_' sg13g2_sdfrbpq_2 1e-4 1e-4 1e-6 2.01e-4
    row 'g_slice[2].u_slice.multiply_sum[6]$_DFF_P_' sg13g2_dfrbpq_1 1E-4 1E-4 1E-6 2.01E-4
    row 'g_slice[0].u_slice.accumulate_gate.u_cell' sg13g2_slgcp_1 5e-5 5e-5 0 1e-4
    row 'u_energy.stage_gate.u_cell' sg13g2_lgcp_1 5e-5 5e-5 0.0 1e-4
    row clkbuf_0_clk sg13g2_buf_16 1e-3 1e-3 2e-6 2.002e-3
    row clkbuf_leaf_3_clk sg13g2_buf_8 5e-4 5e-4 1e-6 1.001e-3
    row capture_delay_0 sg13g2_dlygate4sd3_1 1e-5 1e-5 0 2e-5
    row capture_delay_1 sg13g2_buf_1 1e-5 1e-5 0 2e-5
    row sram_clock_3 sg13g2_buf_8 2e-5 2e-5 0 4e-5
    row pool_clock_7 sg13g2_buf_4 1e-5 2e-5 0 3e-5
    row hold1 sg13g2_dlygate4sd1_1 1e-5 0 0 1e-5
    row rebuffer2 sg13g2_buf_4 2e-5 2e-5 0 4e-5
    row 'u_energy._1234_' sg13g2_inv_1 1e-5 1e-5 0 2e-5
    row 'u_energy._2000_' sg13g2_a22oi_1 3e-5 3e-5 1e-6 6.1e-5
    row ANTENNA_1 sg13g2_antennanp -3.6e-12 0.0 4.3e-12 7e-13
    row FILLER_0_0 sg13g2_fill_8 0.0 0.0 0.0 0.0
    row 'u_bist._3_' sg13g2_tiehi 0 0 1e-9 1e-9
} >"$good"

# Build the bad tables
{
    row instance cell internal_w switching_w leakage_w total
    tail -n +2 "$good"
} >"$dir/wrong_header.tsv"
{
    head -n 2 "$good"
    printf 'u_ring.g_bank[1].u_macro\tRM_IHPSG13_2P_512x32_c2_bm_bist\t0.002\t0.0005\t0.00001\n'
    tail -n +4 "$good"
} >"$dir/short_row.tsv"
sed '4s/\t1e-6\t/\tn\/a\t/' "$good" >"$dir/not_a_number.tsv"
sed '5s/\t1e-4\t/\tnan\t/' "$good" >"$dir/nan_value.tsv"
sed '6s/\tsg13g2_dfrbpq_1\t/\t\t/' "$good" >"$dir/empty_cell.tsv"
: >"$dir/empty.tsv"
rm -f "$dir/missing.tsv"
{
    cat "$good"
    sed -n 3p "$good"
} >"$dir/duplicate.tsv"
grep -v RM_IHPSG13_ "$good" >"$dir/no_srams.tsv"
grep -v 'dfrbpq' "$good" >"$dir/no_flops.tsv"

# Check every bad table
expect_fail "wrong header" "$dir/wrong_header.tsv" "$dir/wrong_header.tsv:1: header differs"
expect_fail "short row" "$dir/short_row.tsv" "$dir/short_row.tsv:3: row has 5 fields, expected 6"
expect_fail "non-numeric value" "$dir/not_a_number.tsv" "$dir/not_a_number.tsv:4: leakage_w 'n/a' is not a finite number"
expect_fail "nan value" "$dir/nan_value.tsv" "$dir/nan_value.tsv:5: internal_w 'nan' is not a finite number"
expect_fail "empty cell name" "$dir/empty_cell.tsv" "$dir/empty_cell.tsv:6: empty cell name"
expect_fail "empty file" "$dir/empty.tsv" "$dir/empty.tsv:1: empty file"
expect_fail "missing file" "$dir/missing.tsv" "$dir/missing.tsv: cannot open"
expect_fail "duplicate instance" "$dir/duplicate.tsv" "$dir/duplicate.tsv:22: duplicate instance u_ring.g_bank[1].u_macro, first on line 3"
expect_fail "no SRAMs" "$dir/no_srams.tsv" "$dir/no_srams.tsv:19: no SRAM rows"
expect_fail "no flip-flops" "$dir/no_flops.tsv" "$dir/no_flops.tsv:18: no flip-flop rows"

# Check the good table
cases=$((cases + 1))
status=0
python3 "$script" "$good" --tsv "$dir/good_groups.tsv" --rst "$dir/good_groups.rst" --compare "$good" \
    >"$dir/good.out" 2>"$dir/good.err" || status=$?
cat >"$dir/good_expected.tsv" <<'EOF'
group	cells	internal_mw	switching_mw	leakage_mw	total_mw
SRAMs	2	5.000000	1.500000	0.020000	6.520000
flip-flops	3	0.300000	0.400000	0.003000	0.703000
clock gates	2	0.100000	0.100000	0.000000	0.200000
clock tree buffers	2	1.500000	1.500000	0.003000	3.003000
SRAM capture delay buffers	2	0.020000	0.020000	0.000000	0.040000
SRAM clock buffers	1	0.020000	0.020000	0.000000	0.040000
spare clock buffers	1	0.010000	0.020000	0.000000	0.030000
other buffers and inverters	3	0.040000	0.030000	0.000000	0.070000
other logic	4	0.030000	0.030000	0.001001	0.061001
total	20	7.020000	3.620000	0.027001	10.667001
EOF
if [ "$status" -ne 0 ]; then
    fail "good table" "exit $status: $(cat "$dir/good.err")"
elif ! cut -f 1-6 "$dir/good_groups.tsv" | diff -q - "$dir/good_expected.tsv" >/dev/null; then
    fail "good table" "group totals differ, see $dir/good_groups.tsv"
elif ! grep -qE '^g_slice\[2\]\.u_slice +2 +0\.402 ' "$dir/good.out" \
    || ! grep -qE '^u_formatter +1 +0\.301 ' "$dir/good.out"; then
    fail "good table" "flip-flop units differ, see $dir/good.out"
elif ! grep -qE '^total +20 +20 +10\.667 +10\.667 +\+0\.000 ' "$dir/good.out"; then
    fail "good table" "comparison differs, see $dir/good.out"
elif [ "$(head -n 1 "$dir/good_groups.rst")" != ".. list-table::" ]; then
    fail "good table" "no list-table in $dir/good_groups.rst"
else
    pass "good table" "group totals, units, comparison and list-table as expected"
fi

# Report the result
if [ "$failures" -ne 0 ]; then
    echo "power_groups_selftest: FAIL, $failures of $cases cases"
    exit 1
fi
echo "power_groups_selftest: PASS, $cases cases"
