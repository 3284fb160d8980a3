#!/usr/bin/env bash
# CI steps. The function checks and the flow run side by side; every step runs
# even when an earlier one failed, and the last line counts them.
set -uo pipefail

mkdir -p build/ci
gp_odb=build/flow/results/ihp-sg13g2/lmem_tile/base/3_3_place_gp.odb

run_step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "pass" > "build/ci/$name.status"
    else
        echo "fail" > "build/ci/$name.status"
    fi
    echo "=== $name: $(cat "build/ci/$name.status")"
}

# Function: lock, design, bench, coverage and mutants, then the own
# simulations and their fault runs
function_steps() {
    run_step function signoff run signoff/lmem_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function
    run_step four_state make four-state
    run_step four_state_fault make four-state-fault
    run_step neighbor_reset make neighbor-reset
    run_step neighbor_reset_fault make neighbor-reset-fault
    run_step bist_bench make bist-bench
}

# Flow through global placement, then the checks on its database
flow_steps() {
    run_step global_place make global-place
    run_step check_floorplan make check-floorplan CHECK_ODB="$gp_odb"
    run_step check_floorplan_fault make check-floorplan-fault CHECK_ODB="$gp_odb"
    run_step early signoff run signoff/lmem_tile.toml --early "$gp_odb" --out build/ci/early
}

function_steps &
function_pid=$!
flow_steps &
flow_pid=$!
wait "$function_pid" "$flow_pid"

# Faults of the configuration. Each copies the project and its build, so
# they run once the other steps have ended.
run_step faults signoff run signoff/lmem_tile.toml --only faults -j 4 --out build/ci/faults

passed=0
failed=0
for name in function four_state four_state_fault neighbor_reset neighbor_reset_fault bist_bench \
            global_place check_floorplan check_floorplan_fault early faults; do
    status=$(cat "build/ci/$name.status" 2>/dev/null || echo "fail")
    echo "--- $name: $status"
    tail -n 25 "build/ci/$name.log" 2>/dev/null | sed 's/^/    /'
    if [[ "$status" == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
((failed == 0))
