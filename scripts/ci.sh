#!/bin/bash
# Continuous integration steps
#
# Runs every step even after a failure, logs each one to build/ci/, and
# ends with the usual "N passed, N failed" line.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Run a step that may stand in signoff/pending as an open item
# A listed project check is open only when pending_match.py finds that it
# failed exactly as its row says. A crash, a missing report or any other
# failure fails the step, and so does a pass, so that the list never keeps
# a mended item.
open_items=()
listed_step() {
    local key=$1 name=$2 report=$3
    shift 3
    if ! grep -q "^$key " signoff/pending 2>/dev/null; then
        step "$name" "$@"
        return
    fi
    local log=$out/$name.log
    local match_log=$out/$name.pending.log
    local start=$SECONDS
    echo "ci: $name: $* (listed in signoff/pending as $key)"
    if "$@" > "$log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s: it passed, so its row $key must leave signoff/pending"
    elif python3 scripts/pending_match.py "$key" --pending signoff/pending --log "$log" --report "$report" \
        > "$match_log" 2>&1; then
        open_items+=("$name")
        echo "ci: $name: open in $((SECONDS - start)) s, it failed as signoff/pending lists it:"
        tail -n 1 "$match_log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, not as signoff/pending lists it:"
        tail -n 1 "$match_log" | sed 's/^/    /'
        echo "ci: $name: last lines of $log:"
        tail -n 6 "$log" | sed 's/^/    /'
    fi
}

# Check the installed tools
step tools bash tools/check_tools.sh

# Check the RTL, the testbench and its mutants
step function signoff run signoff/ppu.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-function"

# Plant the mutant check's survivors that the bench's assertions catch
step faults signoff run signoff/ppu.toml --only faults --out "$out/signoff-faults"

# Check the four-lane block from its own design description, and the
# four-state run after reset
step l4-function signoff run signoff/ppu_l4.toml --only design,bench --out "$out/signoff-l4-function"
step l4-bench make bench-l4 SIM_OUT="$out/sim"
step xcheck make xcheck SIM_OUT="$out/sim"

# Build the layout at full size through detailed routing
step flow make ci-flow

# Hold the placed design to the floorplan and scan targets
step floorplan python3 scripts/check_floorplan.py --floorplan build/flow/results/1_floorplan.def \
    --placed build/flow/results/4_place.def

# Check the placed database's constraints early
step early signoff run signoff/ppu.toml --early build/flow/results/4_place.def --out "$out/signoff-early"

# Prove the routed netlist equal to the RTL
step equivalence make equiv

# Fill the GDS, build the hand-off views, hold them to each other and the block,
# and route a top to the abstract's pins
step views make check-views
listed_step check-models models build/models/compare.txt make check-models
step pin-access make pin-access

# Hold the placed and routed layout to the spare pool's rule
step spare-pool make spare-pool

# Make the test ECO on the routed base and prove it
step eco-selftest make eco-selftest THREADS=4

# Show that the project's own checks fail on bad inputs
step spare-pool-selftest make spare-pool-selftest
step pending-match-selftest tests/pending_match/selftest.sh "$out/pending_match"
step views-selftest make check-views-selftest
step models-selftest make check-models-selftest
step pin-access-selftest make pin-access-selftest
step scan-shift-selftest make scan-shift-selftest
step antenna-selftest make antenna-strict-selftest
step power-groups-selftest make power-groups-selftest

echo
if [ ${#open_items[@]} -gt 0 ]; then
    echo "ci: open steps, listed in signoff/pending: ${open_items[*]}"
fi
if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
