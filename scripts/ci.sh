#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# Start a check in the background
start() {
    local name=$1
    shift
    echo "start: $name"
    ( "$@" >"build/ci/$name.log" 2>&1; echo $? >"build/ci/$name.status" ) &
}

# Function checks of both levels
start port-function signoff run signoff/tbu_port.toml --only lock,design,bench,coverage,mutants --out build/ci/port_function
start top-function signoff run signoff/khamsin_tbu.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

# Partition flow through placement, floorplan checks, top synthesis and early sign-off
start flow make --no-print-directory ci-flow NUM_CORES=8

# Proofs of equivalent mutants
start formal make --no-print-directory formal

# March C- engine on its own
start bist-unit tb/unit/run_bist_tb.sh

# Scan input paths of the small netlists, passing and broken
start scan-paths make --no-print-directory test-scan-paths
wait

# Report each check and the total
passed=0
failed=0
for status in build/ci/*.status; do
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" = 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (last lines of build/ci/$name.log)"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
