#!/usr/bin/env bash
# Sign-off from a clean checkout: both levels to GDS, the sign-off command on
# each, then the project's own checks. Every step runs; the summary counts
# them, and any failure is the next work.

set -u
cd "$(dirname "$0")/.."

results=build/signoff_steps.txt
mkdir -p build
: > "$results"

step() {
    local name=$1
    shift
    local log=build/signoff_$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "pass $name" >> "$results"
        echo "   $name: pass ($((SECONDS - start)) s)"
    else
        echo "fail $name" >> "$results"
        echo "   $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

# Tile: layout to GDS and views
step tile-layout make gds-tile views-tile image-tile

# The tile's sign-off runs beside the cluster's layout, which needs only the
# tile's views
step tile-signoff signoff run signoff/conv_tile.toml -j 6 &
step cluster-layout make cluster-gds cluster-image
wait

# The cluster's sign-off beside the own checks that need no sign-off report
step cluster-signoff signoff run signoff/conv_cluster.toml -j 8 &
step scan-tile make scan-sim-tile scan-sim-tile-broken
step scan-cluster make scan-sim-cluster scan-sim-cluster-broken
step xcheck make -k xcheck xcheck-forced
step bist-netlist make bist-netlist bist-netlist-faulty
step views make views check-views check-views-case
wait

# Checks on the sign-off reports
step targets make -k targets targets-bad
step drc-pads make check-drc-pads check-drc-pads-bad
step ir-maps make ir-maps ir-hot-spots

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep '^fail ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
