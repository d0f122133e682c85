#!/usr/bin/env bash
# The checks of every landing, each run to its end; the last line counts
# them as the CI runner expects.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

mkdir -p build/ci

# Function: lock, design description, bench and mutants at both levels
run tile-function signoff run signoff/conv_tile.toml --only lock,design,bench,mutants -j 4 --out build/ci/tile-function &
run cluster-function signoff run signoff/conv_cluster.toml --only lock,design,bench,mutants -j 4 --out build/ci/cluster-function &
wait

# Layout of the tile through placement, its checks and its equivalence proof
run tile-flow make ci-flow
run placed-checks make check-placed check-placed-case
run tile-equivalence make equiv-tile

# Early sign-off of each level's constraints
run tile-early signoff run signoff/conv_tile.toml --early build/conv_tile/place.def -j 4 --out build/ci/tile-early
run cluster-synthesis make synth-cluster
run cluster-early signoff run signoff/conv_cluster.toml --early build/conv_cluster/synth/conv_cluster.v -j 4 --out build/ci/cluster-early

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
