#!/bin/bash
# Sign-off steps of the base
#
# Runs every step even after a failure; a step whose build failed does not
# run. Logs go to build/signoff_steps/, and the last lines name the steps
# that failed and those that did not run.

set -uo pipefail
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS:-}
out=build/signoff_steps
mkdir -p "$out"
passed=()
failed=()
skipped=()
base=build/flow
base_signoff=build/signoff/ppu

contains() {
    local item=$1
    shift
    local entry
    for entry in "$@"; do
        [ "$entry" = "$item" ] && return 0
    done
    return 1
}

# Run one step once the builds that it needs have passed
step() {
    local name=$1
    local needs=$2
    shift 2
    local need
    for need in $needs; do
        if ! contains "$need" "${passed[@]}"; then
            skipped+=("$name")
            echo "signoff: $name: not run, since $need did not pass"
            return
        fi
    done
    local log=$out/$name.log
    local start=$SECONDS
    echo "signoff: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed+=("$name")
        echo "signoff: $name: passed in $((SECONDS - start)) s"
    else
        failed+=("$name")
        echo "signoff: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 12 "$log" | sed 's/^/    /'
    fi
}

# Base: layout, sign-off and the project checks
step base-layout "" make views images
step route-check base-layout make route-check
step signoff-ppu base-layout signoff run signoff/ppu.toml -D synth=$base/synth/ppu.v -D layout=$base/results \
    --out $base_signoff $flags
step check-views base-layout make check-views
step check-models base-layout make check-models
step pin-access base-layout make pin-access
step floorplan base-layout python3 scripts/check_floorplan.py --floorplan $base/results/1_floorplan.def \
    --placed $base/results/ppu.def
step topmetal2 base-layout python3 scripts/check_tm2.py $base/results/ppu.gds
step clock-check base-layout make clock-check
step scan-shift base-layout python3 scripts/scan_shift.py $base/results/ppu.v --out $base/scan_shift
step scan-shift-selftest base-layout make scan-shift-selftest
step spare-pool base-layout make spare-pool
step spare-pool-selftest "" make spare-pool-selftest
step power-groups base-layout make power-groups
step power-groups-selftest "" make power-groups-selftest
step clock-tree base-layout make clock-tree
step clock-tree-selftest base-layout make clock-tree-selftest
step xcheck "" make xcheck
step xcheck-netlist base-layout make xcheck-netlist NETLIST=$base/results/ppu.v

# Four-lane block: its function checks, from its own design description
step signoff-ppu-l4 "" signoff run signoff/ppu_l4.toml --only design,bench,coverage,mutants --out build/signoff/ppu_l4

# Say what passed, what failed and what did not run
echo "signoff: ${#passed[@]} steps passed: ${passed[*]}"
echo "signoff: ${#failed[@]} steps failed: ${failed[*]:-none}"
echo "signoff: ${#skipped[@]} steps did not run: ${skipped[*]:-none}"
[ ${#failed[@]} -eq 0 ] && [ ${#skipped[@]} -eq 0 ]
