#!/bin/bash
# ECO stage self-test
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${DESIGN:-ppu}
eco=eco_selftest
patches=tests/eco_selftest
threads=${THREADS:-4}
make=${MAKE:-make}

# Pick the block's folder and its sign-off configuration
case $design in
    ppu)
        block=build
        config=$patches/eco_selftest.toml
        ;;
    ppu_l4)
        block=build/ppu_l4
        config=$patches/eco_selftest_l4.toml
        ;;
    *)
        echo "eco-selftest: FAILED, no configuration for the block $design"
        exit 1
        ;;
esac
top=$block/$eco
flow=$top/flow
logs=$top/selftest
mkdir -p "$logs"
echo "eco-selftest: block $design, test ECO in $top"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    echo "eco-selftest: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "eco-selftest: $name: passed in $((SECONDS - start)) s"
        return 0
    fi
    failed=$((failed + 1))
    failures+=("$name")
    echo "eco-selftest: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 8 "$log" | sed 's/^/    /'
    return 1
}

# Expect a step to fail with the given exit status
step_fails() {
    local name=$1 status=$2
    shift 2
    local log=$logs/$name.log
    local start=$SECONDS
    local result=0
    echo "eco-selftest: $name: $* (must exit $status)"
    "$@" > "$log" 2>&1 || result=$?
    if [ "$result" -eq "$status" ]; then
        passed=$((passed + 1))
        echo "eco-selftest: $name: failed as it must, exit $result in $((SECONDS - start)) s"
        return 0
    fi
    failed=$((failed + 1))
    failures+=("$name")
    echo "eco-selftest: $name: FAILED in $((SECONDS - start)) s, exit $result where $status was due, last lines of $log:"
    tail -n 8 "$log" | sed 's/^/    /'
    return 1
}

# Build the layout and check the pool and the routed database
layout=ok
step layout $make eco-layout DESIGN="$design" ECO=$eco ECO_PATCH_DIR=$patches THREADS="$threads" || layout=
step pool $make spare-pool-eco DESIGN="$design" ECO=$eco ECO_PATCH_DIR=$patches
step route-check $make DESIGN="$design" BUILD=$flow ECO=$eco ECO_PATCH_DIR=$patches route-check

# Shift every chain with the test registers in them, and check the chains
# against the floorplan and scan targets
if [ -n "$layout" ]; then
    step scan-shift $make DESIGN="$design" BUILD=$flow ECO=$eco ECO_PATCH_DIR=$patches scan-shift
    step floorplan $make DESIGN="$design" BUILD=$flow ECO=$eco ECO_PATCH_DIR=$patches floorplan-check
fi

# Prove the patched RTL equal to its synthesized netlist, and that netlist
# equal to the routed layout
# The layout's logic is the base's synthesis with spares rewired, which the
# hints of the ECO's own synthesis don't follow, so the RTL is proved
# against the ECO's netlist and the layout against that netlist.
if [ -n "$layout" ]; then
    rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$top/src/design_root.json")
    step rtl-equivalence env EQUIV_TOP="$design" tools/equiv.sh "$flow/synth/$design.v" "$flow/synth/stages" \
        "$flow/equiv" $rtl \
        && step layout-equivalence signoff run "$config" --only equiv --out "$top/signoff"
fi

# Show that the stage refuses a change that it can't make
# A change of logic alone adds no register, and the patch script needs one
# to find the change, so the layout must stop there with that reason.
if step_fails refused 2 $make eco-layout DESIGN="$design" ECO=eco_refused ECO_PATCH_DIR=$patches/refused THREADS="$threads"; then
    if ! grep -q "adds no register" "$logs/refused.log"; then
        passed=$((passed - 1))
        failed=$((failed + 1))
        failures+=("refused")
        echo "eco-selftest: refused: FAILED, the layout stopped for another reason"
    else
        grep -m1 "adds no register" "$logs/refused.log" | sed 's/^/    /'
    fi
fi

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "eco-selftest: failed steps: ${failures[*]}"
fi
echo "eco-selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
