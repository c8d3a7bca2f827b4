#!/bin/bash
# Sign-off steps of both blocks and their ECOs
#
# The two blocks run side by side, each through its layout, its sign-off and
# its project checks, and each block's ECO 2 layout starts on its routed base
# as soon as the base's layout is built. A block's sign-off runs and its
# ECO's take turns, since the eight-lane run needs up to 20 GB, so that at
# most one eight-lane and one four-lane run go on at once. Every step runs
# even after a failure; a step whose build failed does not run. Logs go to
# build/signoff_steps/, and the last lines name, for each configuration, the
# steps that failed and those that did not run. Named configurations alone
# run again (scripts/signoff_steps.sh ppu_eco2), an ECO on the base that is
# built.

set -uo pipefail
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS:-}
out=build/signoff_steps
mkdir -p "$out"
rm -f "$out"/*.result

# Run one step once the steps that it needs have passed
# A step's result stands in its own file, so that the blocks' pipelines and
# the summary read the same record.
step() {
    local block=$1 name=$2 needs=$3
    shift 3
    local need
    for need in $needs; do
        if ! grep -qx passed "$out/$block.$need.result" 2>/dev/null; then
            echo skipped > "$out/$block.$name.result"
            echo "signoff: $block: $name: not run, since $need did not pass"
            return
        fi
    done
    local log=$out/$block.$name.log
    local start=$SECONDS
    echo "signoff: $block: $name: $*"
    if "$@" > "$log" 2>&1; then
        echo passed > "$out/$block.$name.result"
        echo "signoff: $block: $name: passed in $((SECONDS - start)) s"
    else
        echo failed > "$out/$block.$name.result"
        echo "signoff: $block: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 12 "$log" | sed "s/^/    $block: /"
    fi
}

# Run a step that may stand in signoff/pending as an open item
# A listed model check is open only when pending_match.py finds that it
# failed exactly as its row says. A crash, a missing report or any other
# failure fails the step, and so does a pass, so that the list never keeps
# a mended item.
listed_step() {
    local block=$1 name=$2 needs=$3 key=$4 report=$5
    shift 5
    if ! grep -q "^$key " signoff/pending 2>/dev/null; then
        step "$block" "$name" "$needs" "$@"
        return
    fi
    local log=$out/$block.$name.log
    local match_log=$out/$block.$name.pending.log
    echo "signoff: $block: $name: $* (listed in signoff/pending as $key)"
    if ! grep -qx passed "$out/$block.$needs.result" 2>/dev/null; then
        echo skipped > "$out/$block.$name.result"
        echo "signoff: $block: $name: not run, since $needs did not pass"
    elif "$@" > "$log" 2>&1; then
        echo failed > "$out/$block.$name.result"
        echo "signoff: $block: $name: FAILED: it passed, so its row $key must leave signoff/pending"
    elif python3 scripts/pending_match.py "$key" --pending signoff/pending --log "$log" --report "$report" \
        > "$match_log" 2>&1; then
        echo open > "$out/$block.$name.result"
        echo "signoff: $block: $name: open, it failed as signoff/pending lists it:"
        tail -n 1 "$match_log" | sed "s/^/    $block: /"
    else
        echo failed > "$out/$block.$name.result"
        echo "signoff: $block: $name: FAILED, not as signoff/pending lists it:"
        tail -n 1 "$match_log" | sed "s/^/    $block: /"
    fi
}

# Sign off one configuration, once its block's other run has ended
signoff_step() {
    local config=$1 family=$2
    shift 2
    step "$config" signoff layout flock "$out/signoff.$family.lock" signoff run "signoff/$config.toml" "$@" \
        --out "build/signoff/$config" $flags
}

# Layout, sign-off and project checks of one block
block_steps() {
    local block=$1
    local layout=build/flow
    local sim=build/verif
    [ "$block" = ppu ] || layout=build/$block/flow
    [ "$block" = ppu ] || sim=build/$block/verif
    local results=$layout/results
    local make=(make DESIGN="$block")
    export FLOW_DESIGN=$block

    step "$block" layout "" "${make[@]}" views images
    step "$block" route-check layout "${make[@]}" route-check

    # The four-lane layout is done first and signs off at once, while the
    # base runs the checks that need no sign-off reports
    [ "$block" = ppu ] || signoff_step "$block" "$block" -D "synth=$layout/synth/$block.v" -D "layout=$results"
    step "$block" fill-timing layout "${make[@]}" fill-timing
    step "$block" fill-timing-selftest fill-timing "${make[@]}" fill-timing-selftest
    step "$block" check-views layout "${make[@]}" check-views
    step "$block" check-views-selftest layout "${make[@]}" check-views-selftest
    local models=build/models key=models
    [ "$block" = ppu ] || models=build/$block/models key=l4-models
    listed_step "$block" check-models layout "$key" "$models/compare.txt" "${make[@]}" check-models
    step "$block" check-models-selftest check-models "${make[@]}" check-models-selftest
    step "$block" pin-access layout "${make[@]}" pin-access
    step "$block" pin-access-selftest layout "${make[@]}" pin-access-selftest
    step "$block" floorplan layout python3 scripts/check_floorplan.py --floorplan "$results/1_floorplan.def" \
        --placed "$results/$block.def"
    step "$block" topmetal2 layout python3 scripts/check_tm2.py "$results/$block.gds"
    step "$block" scan-shift layout python3 scripts/scan_shift.py "$results/$block.v" --top "$block" \
        --out "$layout/scan_shift"
    step "$block" scan-shift-selftest layout "${make[@]}" scan-shift-selftest
    step "$block" spare-pool layout "${make[@]}" spare-pool
    step "$block" eco-selftest layout "${make[@]}" eco-selftest THREADS=4

    # Check what the sign-off run wrote
    [ "$block" != ppu ] || signoff_step "$block" "$block" -D "synth=$layout/synth/$block.v" -D "layout=$results"
    step "$block" clock-check signoff "${make[@]}" clock-check
    step "$block" clock-tree signoff "${make[@]}" clock-tree
    step "$block" clock-tree-selftest signoff "${make[@]}" clock-tree-selftest
    step "$block" power-groups signoff "${make[@]}" power-groups
    step "$block" xcheck "" "${make[@]}" xcheck SIM_OUT="$sim"
    step "$block" xcheck-netlist layout "${make[@]}" xcheck-netlist SIM_OUT="$sim"
    step "$block" bench-quiet "" "${make[@]}" bench-quiet SIM_OUT="$sim"
}

# Layout, sign-off and project checks of a block's ECO 2
# The ECO's make calls name its build folder, so that none of them takes
# the base's stages again while the base's own checks run.
eco_steps() {
    local block=$1
    local eco=eco2
    local config=${block}_$eco
    local top=build/$eco
    [ "$block" = ppu ] || top=build/$block/$eco
    local layout=$top/flow
    local results=$layout/results
    local base=build/flow
    [ "$block" = ppu ] || base=build/$block/flow
    local make=(make DESIGN="$block" ECO=$eco)
    local eco_make=(make DESIGN="$block" ECO=$eco BUILD="$layout")
    export FLOW_DESIGN=$block

    # Wait for the base's routed layout, or take the one built
    if [[ " $configs " == *" $block "* ]]; then
        while [ ! -s "$out/$block.layout.result" ]; do
            sleep 20
        done
    elif [ -s "$base/results/8_final.odb" ] && [ -s "$base/results/$block.gds" ]; then
        echo passed > "$out/$block.layout.result"
    else
        echo failed > "$out/$block.layout.result"
    fi
    if ! grep -qx passed "$out/$block.layout.result"; then
        echo skipped > "$out/$config.layout.result"
        echo "signoff: $config: layout: not run, since the base's layout did not pass"
    else
        step "$config" layout "" bash -c "${make[*]} eco-src && ${eco_make[*]} $results/$block.gds views"
    fi
    step "$config" route-check layout "${eco_make[@]}" route-check
    step "$config" picture layout "${make[@]}" eco-picture
    signoff_step "$config" "$block"
    step "$config" rtl-equivalence layout "${make[@]}" eco-equiv
    step "$config" bench layout "${make[@]}" eco-bench
    step "$config" bench-quiet layout "${make[@]}" eco-bench-quiet
    step "$config" events layout "${make[@]}" eco2-events
    step "$config" xcheck layout "${make[@]}" eco-xcheck
    step "$config" xcheck-netlist layout "${make[@]}" eco-xcheck-netlist
    step "$config" fill-timing layout "${eco_make[@]}" fill-timing
    step "$config" fill-timing-selftest fill-timing "${eco_make[@]}" fill-timing-selftest
    step "$config" check-views layout "${eco_make[@]}" check-views
    step "$config" check-views-selftest layout "${eco_make[@]}" check-views-selftest
    step "$config" check-models layout "${eco_make[@]}" MODEL_DIR="$top/models" check-models
    step "$config" check-models-selftest check-models "${eco_make[@]}" MODEL_DIR="$top/models" check-models-selftest
    step "$config" pin-access layout "${eco_make[@]}" ACCESS_DIR="$top/pin_access" pin-access
    step "$config" pin-access-selftest layout "${eco_make[@]}" ACCESS_DIR="$top/pin_access" pin-access-selftest
    step "$config" floorplan layout "${eco_make[@]}" floorplan-check
    step "$config" floorplan-selftest layout "${make[@]}" floorplan-check-selftest
    step "$config" topmetal2 layout python3 scripts/check_tm2.py "$results/$block.gds"
    step "$config" scan-shift layout "${eco_make[@]}" scan-shift
    step "$config" scan-shift-selftest layout "${eco_make[@]}" scan-shift-selftest
    step "$config" spare-pool layout "${make[@]}" spare-pool-eco
    step "$config" clock-check signoff "${eco_make[@]}" SIGNOFF_OUT="build/signoff/$config" clock-check
    step "$config" clock-tree signoff "${eco_make[@]}" SIGNOFF_OUT="build/signoff/$config" clock-tree
    step "$config" clock-tree-selftest signoff "${eco_make[@]}" SIGNOFF_OUT="build/signoff/$config" clock-tree-selftest
    step "$config" power-groups signoff "${eco_make[@]}" SIGNOFF_OUT="build/signoff/$config" power-groups
}

# Self-tests of the checks that read no layout
common_steps() {
    step common spare-pool-selftest "" make spare-pool-selftest
    step common power-groups-selftest "" make power-groups-selftest
    step common pending-match-selftest "" make pending-match-selftest
    step common antenna-selftest "" make antenna-strict-selftest
    step common xcheck-selftest "" make xcheck-selftest
    step common mutant-proofs-selftest "" make mutant-proofs-selftest
    step common eco2-events-selftest "" make ECO=eco2 eco2-events-selftest
}

# Run every configuration, or those named on the command line
configs=${*:-ppu ppu_l4 ppu_eco2 ppu_l4_eco2 common}
for config in $configs; do
    case $config in
        ppu|ppu_l4) block_steps "$config" & ;;
        *_eco2) eco_steps "${config%_eco2}" & ;;
        common) ;;
        *) echo "signoff: no configuration $config"; exit 2 ;;
    esac
done
wait
[[ " $configs " != *" common "* ]] || common_steps

# Say what passed, what failed and what did not run
status=0
for block in $configs; do
    for verdict in passed open failed skipped; do
        names=$(grep -lx "$verdict" "$out/$block".*.result 2>/dev/null | sed "s|^$out/$block\.||; s|\.result$||" | tr '\n' ' ')
        count=$(echo "$names" | wc -w)
        case $verdict in
            passed) echo "signoff: $block: $count steps passed: ${names:-none}" ;;
            open) echo "signoff: $block: $count steps open, as signoff/pending lists them: ${names:-none}" ;;
            failed) echo "signoff: $block: $count steps failed: ${names:-none}" ;;
            skipped) echo "signoff: $block: $count steps did not run: ${names:-none}" ;;
        esac
        case $verdict in failed|skipped) [ "$count" -eq 0 ] || status=1 ;; esac
    done
done
exit $status
