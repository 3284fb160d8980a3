#!/usr/bin/env bash
# Read answer ECO on release 1.0, from a clean checkout to sign-off: the
# release's database, the ECO, the release's fill and views, the sign-off
# command with the ECO's configuration, and the release's own checks, with a
# pass/fail count at the end. Every step runs even when an earlier one failed.
set -uo pipefail

root=$(git rev-parse --show-toplevel)
cd "$root"
release=${FROZEN_COMMIT:-6454895}
tree=build/frozen/$release
copy=build/frozen/$release-apb
variant=base_eco2_apb
threads=${NUM_CORES:-8}
steps=build/eco/steps
mkdir -p "$steps"
names=()

run_step() {
    local name="$1"
    shift
    names+=("$name")
    local start
    start=$(date +%s)
    echo "=== $name: $(date -u '+%F %T') $*"
    if "$@" > "$steps/$name.log" 2>&1; then
        echo "pass" > "$steps/$name.status"
    else
        echo "fail" > "$steps/$name.status"
    fi
    local kept=""
    if grep -q 'inputs unchanged, kept' "$steps/$name.log"; then
        kept=", reused"
    fi
    echo "=== $name: $(cat "$steps/$name.status") after $(( $(date +%s) - start )) s$kept"
}

# In the release's tree, with its own make targets
in_tree() {
    (cd "$tree" && "$@")
}

# Release database, and the changed RTL synthesized in a patched copy
run_step frozen env FROZEN_COMMIT="$release" NUM_CORES="$threads" eco/frozen_database.sh
run_step patched_copy env FROZEN_COMMIT="$release" eco/patched_copy.sh
run_step patched_copy_fault make eco-copy-fault

# ECO, then the flow's report and GDS of the new variant
source_results=$tree/build/flow/results/ihp-sg13g2/lmem_tile/base_eco2
results=$tree/build/flow/results/ihp-sg13g2/lmem_tile/$variant
run_step eco "$tree/flow/stamped.sh" "$tree/build/flow/stamps/$variant/eco.sha256" \
    "$source_results/6_final.odb" eco/apb_read_answer.tcl eco/run_eco.sh -- \
    eco/run_eco.sh "$tree" base_eco2 "$variant" eco/apb_read_answer.tcl
run_step fill_gds in_tree flow/stamped.sh "build/flow/stamps/$variant/fill_gds.sha256" \
    "build/flow/results/ihp-sg13g2/lmem_tile/$variant/6_final.odb" \
    "build/flow/results/ihp-sg13g2/lmem_tile/$variant/6_final.gds" flow/fill.py flow/fill_nets.tcl flow/flow.mk \
    flow/views/sources.py flow/views/extract.tcl flow/views.mk flow/rc.tcl flow/rcx_rules.py flow/config.mk \
    signoff/lmem_tile.toml constraints/*.sdc -- \
    make fill-gds FLOW_VARIANT="$variant"
run_step views in_tree make views FLOW_VARIANT="$variant"

# Sign-off run, into the release tree's own sign-off folder, where its checks
# of the clock and the IR drop read it
out=$tree/build/signoff/lmem_tile
names+=(signoff)
run_step signoff signoff run signoff/lmem_tile_eco.toml -j "$threads" --release --out "$out" &
signoff_pid=$!

# The release's own checks on the ECO's database
export FLOW_VARIANT=$variant
final_odb=build/flow/results/ihp-sg13g2/lmem_tile/$variant/6_final.odb
run_step check_floorplan in_tree make check-floorplan CHECK_ODB="$final_odb" FLOW_VARIANT=base
run_step check_floorplan_fault in_tree make check-floorplan-fault CHECK_ODB="$final_odb" FLOW_VARIANT=base
run_step scan_shift in_tree make scan-shift SCAN_ODB="$final_odb"
run_step scan_shift_fault in_tree make scan-shift-fault SCAN_ODB="$final_odb"
run_step four_state in_tree make four-state
run_step four_state_netlist in_tree make four-state-netlist \
    FOUR_STATE_NETLIST="build/flow/results/ihp-sg13g2/lmem_tile/$variant/6_final.v"
run_step four_state_fault in_tree make four-state-fault
run_step neighbor_reset in_tree make neighbor-reset
run_step neighbor_reset_fault in_tree make neighbor-reset-fault
run_step check_layout in_tree make check-layout LAYOUT_ODB="$final_odb"
run_step check_layout_fault in_tree make check-layout-fault LAYOUT_ODB="$final_odb"
run_step check_clock_fault in_tree make check-clock-fault \
    CLOCK_ODB=build/flow/results/ihp-sg13g2/lmem_tile/base/4_cts.odb
run_step check_fill in_tree make check-fill
run_step check_fill_fault in_tree make check-fill-fault
run_step fill_spef in_tree make views-fill-spef
run_step check_fill_timing in_tree make check-fill-timing
run_step check_fill_timing_fault in_tree make check-fill-timing-fault
run_step check_ir_fault in_tree make check-ir-fault
run_step check_views in_tree make check-views
run_step check_views_fault in_tree make check-views-fault

# Checks on the sign-off run's parasitics and reports
wait "$signoff_pid"
run_step check_clock in_tree make check-clock CLOCK_ODB="$final_odb" \
    CLOCK_SPEF_SLOW="$(ls "$out"/parasitics/slow_*.spef 2>/dev/null | head -1 | sed "s|^$tree/||")" \
    CLOCK_SPEF_FAST="$(ls "$out"/parasitics/fast_*.spef 2>/dev/null | head -1 | sed "s|^$tree/||")"
run_step check_ir in_tree make check-ir
# The release's hand-off script takes one database, and the ECO's run reads
# two, so this checkout's script writes the tables
run_step handoff_results make handoff-results HANDOFF_SIGNOFF="$out" HANDOFF_WORK=build/handoff/eco \
    RUN="${SIGNOFF_RUN:-make signoff-eco at $(git rev-parse --short HEAD)}"
run_step handoff_results_fault make handoff-results-fault HANDOFF_SIGNOFF="$out" HANDOFF_WORK=build/handoff/eco

passed=0
failed=0
for name in "${names[@]}"; do
    status=$(cat "$steps/$name.status" 2>/dev/null || echo "fail")
    echo "--- $name: $status"
    tail -n 15 "$steps/$name.log" 2>/dev/null | sed 's/^/    /'
    if [[ "$status" == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
