#!/usr/bin/env bash
# Sign-off of release 1.1 from a clean checkout: release 1.0 rebuilt and
# held to its hashes, the cluster base, both netlists, the ECO of each level,
# the sign-off command on each, then the project's own checks. Every step
# runs; the summary counts them, and any failure is the next work.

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

# Release 1.0 byte for byte, and the cluster laid out again on it with the
# grid fix
step release-1.0 make check-release-1.0
step cluster-base make base-cluster

# The changed RTL synthesized afresh: the ECO's target and the netlists
# that sign-off proves equal
step tile-synthesis make synth-tile
step cluster-synthesis make synth-cluster

# The ECO of each level. The tile's sign-off runs beside the cluster's ECO,
# which needs only the tile's views.
step tile-eco make eco-tile eco-tile-views
step tile-signoff signoff run signoff/conv_tile.toml -j 6 &
step cluster-eco make eco-cluster
wait

# The cluster's sign-off beside the own checks that need no sign-off report
step cluster-signoff signoff run signoff/conv_cluster.toml -j 8 &
step frozen-lists make check-frozen-lists check-frozen-lists-case
step scan-tile make scan-sim-tile scan-sim-tile-broken
step scan-cluster make scan-sim-cluster scan-sim-cluster-broken
step xcheck make -k xcheck xcheck-forced
step bist-netlist make bist-netlist bist-netlist-faulty
step views make eco-cluster-views check-views check-views-case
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
