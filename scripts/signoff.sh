#!/usr/bin/env bash
# Sign-off of the current release from a clean checkout: release 1.0's
# tile, the cluster base and every release's ECO rebuilt and held to their
# hashes, the sign-off command on the release's configurations, then the
# project's own checks on its outputs. Every step runs; the summary counts
# them, and any failure is the next work.

set -u
cd "$(dirname "$0")/.."

results=build/signoff_steps.txt
mkdir -p build
: > "$results"

# The release under sign-off; the Makefile sets it, and RELEASE in the
# environment overrides it for every make call
release=$(make -s --no-print-directory release-name)
export RELEASE=$release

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

# Release 1.0's tile, the cluster base and each release's two levels, all
# four final DEFs byte for byte
step releases make check-releases

# The release's own checks on its stages
step release-checks make release-checks

# The release's sign-off, tile first, since the cluster's levels check reads
# the tile's run. The cluster's runs beside the own checks that need no
# sign-off report.
step tile-signoff signoff run signoff/conv_tile_eco_$release.toml -j 8
step cluster-signoff signoff run signoff/conv_cluster_eco_$release.toml -j 8 &
step frozen-lists make check-frozen-lists check-frozen-lists-case
step scan-tile make scan-sim-tile scan-sim-tile-broken
step scan-cluster make scan-sim-cluster scan-sim-cluster-broken
step xcheck make -k xcheck xcheck-forced xcheck-cluster-forced
step bist-netlist make bist-netlist bist-netlist-faulty
step views make check-views check-views-case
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
