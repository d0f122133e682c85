#!/usr/bin/env bash
# The checks of every landing, each run to its end; the last line counts
# them as the CI runner expects.

set -u
cd "$(dirname "$0")/.."

results=build/ci/results.txt

# Each check appends its verdict to the results file, so checks may run in
# the background
run() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "pass $name" >> "$results"
        echo "   $name: pass ($((SECONDS - start)) s)"
    else
        echo "fail $name" >> "$results"
        echo "   $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

mkdir -p build/ci
: > "$results"

# The release under sign-off (RELEASE in the Makefile) and its patched
# sources, which its configurations' design files point into
release=$(make -s --no-print-directory release-name)
run release-source make release-source

# Every configuration holds to the locked files
run lock make lock-configs

# Function of the release at both levels, beside the layout checks: the
# tile's own bench is the cluster's, and mutants are drawn once, over all
# modules, at the top. Coverage joined at RTL freeze.
run tile-function signoff run signoff/conv_tile_eco_$release.toml --only lock,design,bench,coverage -j 3 --out build/ci/tile-function &
tile_function=$!
run cluster-function signoff run signoff/conv_cluster_eco_$release.toml --only lock,design,bench,mutants -j 4 --out build/ci/cluster-function &
cluster_function=$!
run cluster-coverage signoff run signoff/conv_cluster_eco_$release.toml --only coverage -j 2 --out build/ci/cluster-coverage &
cluster_coverage=$!

# The release's bench runs again in the four-state simulator, with the busy
# check bound into every RTL tile, which the sign-off bench may not hold
run busy-check make release-bench-sim &
busy_check=$!

# Layout of the tile through placement, its checks and its equivalence proof
run tile-flow make ci-flow
run placed-checks make check-placed check-placed-case
run tile-equivalence make equiv-tile

# Early sign-off of each level's constraints on the frozen design, which
# the tree's flow places
run tile-early signoff run signoff/conv_tile.toml --early build/conv_tile/place.def -j 4 --out build/ci/tile-early
run cluster-synthesis make synth-cluster check-copies
run cluster-early signoff run signoff/conv_cluster.toml --early build/conv_cluster/synth/conv_cluster.v -j 4 --out build/ci/cluster-early

wait $tile_function $cluster_function $cluster_coverage $busy_check
passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep '^fail ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
