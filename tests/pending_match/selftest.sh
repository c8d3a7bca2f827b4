#!/bin/bash
# Self-test of the pending row matcher

set -u

dir=${1:?usage: tests/pending_match/selftest.sh DIR}
script=$(dirname "$0")/../../scripts/pending_match.py
rm -rf "$dir"
mkdir -p "$dir"
cases=0
failures=0

row="slow-corner hold of m_axis_tready: the Liberty view is 39.1 ps more pessimistic than the flat block (tolerance 10 ps). Every other port path agrees within 7.7 ps."

# Write the table and the log of one comparison
# Each path after the verdict is "corner check port difference", largest
# first, as the comparison prints them.
write_comparison() {
    local case_dir=$1 verdict=$2
    shift 2
    mkdir -p "$case_dir"
    printf 'check-models  %s\n' "$row" > "$case_dir/pending"

    # Build the table rows
    local table=() line corner check difference port widest over path
    local path_corner path_check path_port path_difference
    for line in "slow setup -7.7 scan_out[5]" "slow hold -6.1 bist_req" \
        "fast setup -4.4 bist_req" "fast hold -6.7 m_axis_tready"; do
        read -r corner check difference port <<< "$line"
        widest="$difference ($port)"
        over=0
        for path in "$@"; do
            read -r path_corner path_check path_port path_difference <<< "$path"
            if [ "$path_corner $path_check" = "$corner $check" ]; then
                [ "$over" -eq 0 ] && widest="$path_difference ($path_port)"
                over=$((over + 1))
            fi
        done
        table+=("$(printf '%-6s  %-5s  %-5s  %-27s  %-26s  %-23s  %s' "$corner" "$check" 28 \
            "0.612 (m_axis_tdata[3])" "0.615 (m_axis_tdata[3])" "$widest" "$over")")
    done
    local rule="======  =====  =====  ===========================  ==========================  =======================  =============="
    {
        echo "Port slack of the timing model against the flat block, written by scripts/compare_models.py"
        echo "Tolerance 10.0 ps on every port path. Difference is model minus flat."
        echo
        echo "slow: model slow_model.slack, flat slow_flat.slack"
        echo "fast: model fast_model.slack, flat fast_flat.slack"
        echo
        echo "$rule"
        echo "corner  check  ports  worst slack, model top (ns)  worst slack, flat top (ns)  largest difference (ps)  over tolerance"
        echo "$rule"
        printf '%s\n' "${table[@]}"
        echo "$rule"
    } > "$case_dir/compare.txt"

    # Print the log as make shows it
    {
        echo "python3 scripts/compare_models.py --tolerance-ps 10 --out compare.txt --corner slow ... --corner fast ..."
        echo "compare_models: slow: slow_model.slack against slow_flat.slack"
        echo "compare_models: fast: fast_model.slack against fast_flat.slack"
        cat "$case_dir/compare.txt"
        for path in "$@"; do
            read -r path_corner path_check path_port path_difference <<< "$path"
            printf 'compare_models: %s %s: %s model %s ns, flat 0.2000 ns, difference %s ps\n' "$path_corner" \
                "$path_check" "$path_port" "$(awk -v d="$path_difference" 'BEGIN { printf "%.4f", 0.2 + d / 1000 }')" \
                "$path_difference"
        done
        if [ "$verdict" = PASS ]; then
            echo "compare_models: PASS, 112 port paths within 10.0 ps"
        else
            [ $# -eq 1 ] && echo "compare_models: FAIL, 1 port path over the 10.0 ps tolerance or timed in one top only"
            [ $# -gt 1 ] && echo "compare_models: FAIL, $# port paths over the 10.0 ps tolerance or timed in one top only"
            echo "make: *** [Makefile:349: check-models] Error 1"
        fi
    } > "$case_dir/models.log"
}

# Run the matcher on one case
# A failed verdict must be the last line and give the expected reason, so a
# traceback does not count as a rejection.
expect() {
    local name=$1 verdict=$2 phrase=$3 key=${4:-check-models} status=0 last
    local case_dir=$dir/$name
    cases=$((cases + 1))
    python3 "$script" "$key" --pending "$case_dir/pending" --log "$case_dir/models.log" \
        --report "$case_dir/compare.txt" > "$case_dir/verdict.txt" 2>&1 || status=$?
    last=$(tail -n 1 "$case_dir/verdict.txt")
    if [ "$verdict" = open ] && [ "$status" -eq 0 ] && [[ "$last" == "pending_match: $key: open, "*"$phrase"* ]]; then
        echo "pending_match_selftest: pass $name: $last"
    elif [ "$verdict" = failed ] && [ "$status" -eq 1 ] && [[ "$last" == "pending_match: $key: FAILED, "*"$phrase"* ]]; then
        echo "pending_match_selftest: pass $name: $last"
    else
        echo "pending_match_selftest: FAIL $name: expected $verdict with '$phrase', got exit $status: $last"
        failures=$((failures + 1))
    fi
}

# Check the listed failure and a smaller one
write_comparison "$dir/listed" FAIL "slow hold m_axis_tready -39.1"
expect listed open "slow hold of m_axis_tready differs by -39.1 ps, within the listed 39.1 ps"
write_comparison "$dir/smaller" FAIL "slow hold m_axis_tready -35.2"
expect smaller open "differs by -35.2 ps"
write_comparison "$dir/later_row" FAIL "fast setup bist_rdata[28] +12.5"
printf 'check-models  %s\n' "fast-corner setup of bist_rdata[28]: the Liberty view is 12.5 ps more optimistic than the flat block." \
    > "$dir/later_row/pending"
expect later_row open "fast setup of bist_rdata[28] differs by +12.5 ps, within the listed 12.5 ps"

# Check other paths and figures
write_comparison "$dir/other_port" FAIL "slow hold m_axis_tvalid -39.1"
expect other_port failed "the failing path is slow hold of m_axis_tvalid"
write_comparison "$dir/other_corner" FAIL "fast hold m_axis_tready -39.1"
expect other_corner failed "the failing path is fast hold of m_axis_tready"
write_comparison "$dir/other_check" FAIL "slow setup m_axis_tready -39.1"
expect other_check failed "the failing path is slow setup of m_axis_tready"
write_comparison "$dir/larger" FAIL "slow hold m_axis_tready -39.2"
expect larger failed "more than the listed 39.1 ps"
write_comparison "$dir/optimistic" FAIL "slow hold m_axis_tready +39.1"
expect optimistic failed "the row says the model is more pessimistic"
write_comparison "$dir/two_paths" FAIL "slow hold m_axis_tready -39.1" "fast setup bist_req -12.4"
expect two_paths failed "2 port paths fail"

# Check a miss without a difference
write_comparison "$dir/one_top" FAIL "slow hold m_axis_tready -39.1"
sed -i -e 's/^compare_models: FAIL, 1 port path /compare_models: FAIL, 2 port paths /' \
    -e '/^compare_models: FAIL/i compare_models: slow setup: s_axis_tvalid has a path in the flat top only' \
    "$dir/one_top/models.log"
expect one_top failed "a miss that the row does not list"

# Check missing, partial and stale reports
write_comparison "$dir/no_report" FAIL "slow hold m_axis_tready -39.1"
rm "$dir/no_report/compare.txt"
expect no_report failed "can't read the report"
write_comparison "$dir/no_fast" FAIL "slow hold m_axis_tready -39.1"
sed -i '/^fast  /d' "$dir/no_fast/compare.txt"
expect no_fast failed "has no fast setup row"
write_comparison "$dir/garbled" FAIL "slow hold m_axis_tready -39.1"
sed -i 's/^slow    hold   28   /slow    hold   many /' "$dir/garbled/compare.txt"
expect garbled failed "a row that does not parse"
write_comparison "$dir/stale" FAIL "slow hold m_axis_tready -35.2"
write_comparison "$dir/stale_run" FAIL "slow hold m_axis_tready -39.1"
cp "$dir/stale_run/compare.txt" "$dir/stale/compare.txt"
expect stale failed "they come from different runs"

# Check logs that stop early or pass
write_comparison "$dir/crash" FAIL "slow hold m_axis_tready -39.1"
printf '%s\n' "check_models: slow flat 100 of 428 ports" "Segmentation fault (core dumped)" \
    "make: *** [Makefile:347: check-models] Error 139" > "$dir/crash/models.log"
expect crash failed "has no verdict of the comparison"
write_comparison "$dir/unread" FAIL "slow hold m_axis_tready -39.1"
printf '%s\n' "compare_models: slow: slow_model.slack against slow_flat.slack" \
    "compare_models: FAIL, can't read slow_model.slack: No such file or directory" > "$dir/unread/models.log"
expect unread failed "failed before it compared"
write_comparison "$dir/after_verdict" FAIL "slow hold m_axis_tready -39.1"
echo "check_models: fast model timed in 0 s" >> "$dir/after_verdict/models.log"
expect after_verdict failed "goes on after the verdict"
write_comparison "$dir/passed" PASS
expect passed failed "its row must leave the list"

# Check rows that can't be matched
write_comparison "$dir/unknown_key" FAIL "slow hold m_axis_tready -39.1"
printf 'check-views  %s\n' "$row" > "$dir/unknown_key/pending"
expect unknown_key failed "no matcher for the key check-views" check-views
write_comparison "$dir/no_row" FAIL "slow hold m_axis_tready -39.1"
: > "$dir/no_row/pending"
expect no_row failed "has no row check-models"
write_comparison "$dir/whole_figure" FAIL "slow hold m_axis_tready -39.1"
sed -i 's/ 39\.1 ps / 39 ps /' "$dir/whole_figure/pending"
expect whole_figure failed "is not written with one decimal"
write_comparison "$dir/free_reason" FAIL "slow hold m_axis_tready -39.1"
sed -i 's/slow-corner hold of m_axis_tready:/the hold of m_axis_tready at the slow corner:/' "$dir/free_reason/pending"
expect free_reason failed "does not open with"

echo
if [ "$failures" -gt 0 ]; then
    echo "pending_match_selftest: FAILED, $failures of $cases cases"
    exit 1
fi
echo "pending_match_selftest: PASSED, $cases cases"
