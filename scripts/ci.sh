#!/bin/bash
# Continuous integration steps
#
# Runs every step even after a failure, logs each one to build/ci/, and
# ends with the usual "N passed, N failed" line.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# Each step's verdict stands in a file of its own, so that the steps that
# run side by side add up with the rest
step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        echo passed > "$out/$name.result"
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        echo failed > "$out/$name.result"
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Layout of one block at full size through detailed routing, its placed
# database's checks, and the proof of its routed netlist against the RTL
layout_steps() {
    local block=$1
    local layout=build/flow
    [ "$block" = ppu ] || layout=build/$block/flow
    local results=$layout/results
    local prefix=
    [ "$block" = ppu ] || prefix=l4-
    step "${prefix}flow" make DESIGN="$block" ci-flow
    step "${prefix}floorplan" env FLOW_DESIGN="$block" python3 scripts/check_floorplan.py \
        --floorplan "$results/1_floorplan.def" --placed "$results/4_place.def"
    step "${prefix}early" signoff run "signoff/$block.toml" --early "$results/4_place.def" \
        -D "synth=$layout/synth/$block.v" -D "layout=$results" --out "$out/signoff-${prefix}early"
    step "${prefix}equivalence" make DESIGN="$block" equiv
}

# ECO 2's copy of one block: its cases against the patched generator, the
# patched bench in both simulators, and its events against the locked ones
eco2_steps() {
    local block=$1
    local prefix=
    [ "$block" = ppu ] || prefix=l4-
    step "${prefix}eco2-model" make DESIGN="$block" ECO=eco2 eco-model
    step "${prefix}eco2-bench" make DESIGN="$block" ECO=eco2 eco-bench
    step "${prefix}eco2-bench-quiet" make DESIGN="$block" ECO=eco2 eco-bench-quiet
    step "${prefix}eco2-events" make DESIGN="$block" ECO=eco2 eco2-events
}

# Check the installed tools
step tools bash tools/check_tools.sh

# Build both layouts side by side, at their pinned thread counts
layout_steps ppu &
layout_steps ppu_l4 &

# Check ECO 2's copies of both blocks, one after the other
{
    eco2_steps ppu
    eco2_steps ppu_l4
    step eco2-events-selftest make ECO=eco2 eco2-events-selftest
} &

# Check the RTL, the testbench and its mutants, for each block
step function signoff run signoff/ppu.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-function"
step l4-function signoff run signoff/ppu_l4.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-l4-function"

# Plant the mutant check's survivors that the bench's assertions catch
step faults signoff run signoff/ppu.toml --only faults --out "$out/signoff-faults"

# Prove the mutant survivors equal to the design at their units' ports
step mutant-proofs make mutant-proofs SIM_OUT="$out/sim"

# Run the four-lane bench in both simulators, and the four-state run after reset
step l4-bench make bench-l4 SIM_OUT="$out/sim"

# Run the BIST entry and reset edge bench on both blocks
step bench-quiet make bench-quiet SIM_OUT="$out/sim"
step l4-bench-quiet make DESIGN=ppu_l4 bench-quiet SIM_OUT="$out/sim-l4"
step xcheck make xcheck SIM_OUT="$out/sim"
wait

echo
count() {
    grep -lx "$1" "$out"/*.result 2>/dev/null | sed "s|^$out/||; s|\.result$||" | tr '\n' ' '
}
open_items=$(count open)
failures=$(count failed)
passed=$(count passed | wc -w)
failed=$(echo "$failures" | wc -w)
if [ -n "$open_items" ]; then
    echo "ci: open steps, listed in signoff/pending: $open_items"
fi
if [ -n "$failures" ]; then
    echo "ci: failed steps: $failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
