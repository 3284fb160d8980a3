#!/usr/bin/env bash
# Sign-off steps: the flow to a filled GDS, the timing ECO on it, the
# sign-off command on the ECO's database, and the project's own checks on it.
# Every step runs even when an earlier one failed, and the last lines count
# them.
set -uo pipefail

# FLOW_VARIANT names the flow's variant, base by default. Each ECO pass
# writes the variant NAME_ecoN from the one before, and the last is the final
# database.
variant=${FLOW_VARIANT:-base}
eco_passes=${ECO_PASSES:-3}
final_variant=${variant}_eco${eco_passes}
flow_results=build/flow/results/ihp-sg13g2/lmem_tile/$variant
results=build/flow/results/ihp-sg13g2/lmem_tile/$final_variant
final_odb=$results/6_final.odb
out=build/signoff/lmem_tile
steps=build/signoff/steps
mkdir -p "$steps"
names=()

run_step() {
    names+=("$1")
    run_logged "$@"
}

run_logged() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    echo "=== $name: $(date -u '+%F %T') $*"
    if "$@" > "$steps/$name.log" 2>&1; then
        echo "pass" > "$steps/$name.status"
    else
        echo "fail" > "$steps/$name.status"
    fi
    # A stamped step that was kept says so in its log
    local kept=""
    if grep -q 'inputs unchanged, kept' "$steps/$name.log"; then
        kept=", reused"
    fi
    echo "=== $name: $(cat "$steps/$name.status") after $(( $(date +%s) - start )) s$kept"
}

# Flow, then the sign-off command on what it built. With CHECKS_ONLY=1 both
# are left out and the own checks read what an earlier run built and wrote.
# The sign-off run takes the release bars (--release: nothing may be open).
# The own checks run beside it, apart from those that read its parasitics or
# its reports, which wait for it.
# Synthesis to the clock tree runs at PLACE_CORES (8) and global route at
# GRT_CORES (4), flow/flow.mk. Detailed routing gave the same database at 7
# and 8 threads (run 15), so it takes NUM_CORES, as does the sign-off run.
# Each ECO pass runs at ECO_CORES (8), the count of run 13c's ECO passes,
# since no pass has been compared at another count as a whole.
# Each ECO pass reads the SPEF extracted from the database before it. Run 13c
# needed two passes: the first left the misses that its own new routes made
# (runs/eco.rst). The third takes what the second's routes cost the margins
# (runs/margin.rst). Only the final database is filled: no pass reads the fill.
# The extraction, the ECO passes and the fill run again only when the content
# of their inputs changed (flow/stamped.sh), as the flow's stages do
# (flow/stage.sh), so that a second invocation after a change to the fill
# keeps the passes.
threads=${NUM_CORES:-8}
route_threads=${ROUTE_CORES:-$threads}
eco_threads=${ECO_CORES:-8}
stamps=build/flow/stamps
results_of() { echo "build/flow/results/ihp-sg13g2/lmem_tile/$1"; }
if [[ "${CHECKS_ONLY:-0}" != 1 ]]; then
    run_step flow make finish FLOW_VARIANT="$variant" NUM_CORES="$route_threads"
    source_variant=$variant
    for pass in $(seq 1 "$eco_passes"); do
        source_results=$(results_of "$source_variant")
        eco_variant=${variant}_eco$pass
        spef_dir=build/flow/views/$source_variant
        run_step "spef_$source_variant" flow/stamped.sh "$stamps/$source_variant/views_spef.sha256" \
            "$source_results/6_final.odb" flow/views/sources.py flow/views/extract.tcl flow/views.mk \
            flow/rc.tcl flow/rcx_rules.py flow/config.mk signoff/lmem_tile.toml signoff/lmem_tile.design.toml constraints/*.sdc -- \
            make views-spef FLOW_VARIANT="$source_variant" VIEWS_GDS="$source_results/6_final.gds"
        run_step "eco_$pass" flow/stamped.sh "$stamps/$eco_variant/eco.sha256" \
            "$source_results/6_final.odb" "$source_results/1_2_yosys.v" \
            "$spef_dir/lmem_tile_slow.spef" "$spef_dir/lmem_tile_fast.spef" \
            flow/eco.tcl flow/rc.tcl flow/global_route.tcl flow/scan_free.sdc flow/config.mk constraints/*.sdc \
            signoff/lmem_tile.margins.toml -- \
            make eco FLOW_VARIANT="$source_variant" ECO_VARIANT="$eco_variant" NUM_CORES="$eco_threads"
        source_variant=$eco_variant
    done
    run_step fill_gds flow/stamped.sh "$stamps/$final_variant/fill_gds.sha256" \
        "$results/6_final.odb" "$results/6_final.gds" flow/fill.py flow/fill_nets.tcl flow/flow.mk \
        flow/views/sources.py flow/views/extract.tcl flow/views.mk flow/rc.tcl flow/rcx_rules.py flow/config.mk \
        signoff/lmem_tile.toml signoff/lmem_tile.design.toml signoff/lmem_tile.margins.toml constraints/*.sdc -- \
        make fill-gds FLOW_VARIANT="$final_variant"
    run_step views make views FLOW_VARIANT="$final_variant"
    names+=(signoff)
    run_logged signoff signoff run signoff/lmem_tile.toml -D variant="$final_variant" -j "$threads" --release --out "$out" &
    signoff_pid=$!
fi
export FLOW_VARIANT=$final_variant

# Own checks, each with the run that shows it failing on a bad input
run_step check_floorplan make check-floorplan CHECK_ODB="$final_odb" FLOW_VARIANT="$variant"
run_step check_floorplan_fault make check-floorplan-fault CHECK_ODB="$final_odb" FLOW_VARIANT="$variant"
run_step scan_shift make scan-shift SCAN_ODB="$final_odb"
run_step scan_shift_fault make scan-shift-fault SCAN_ODB="$final_odb"
run_step four_state make four-state
run_step four_state_netlist make four-state-netlist FOUR_STATE_NETLIST="$results/6_final.v"
run_step four_state_fault make four-state-fault
run_step neighbor_reset make neighbor-reset
run_step neighbor_reset_fault make neighbor-reset-fault
run_step check_layout make check-layout LAYOUT_ODB="$final_odb"
run_step check_layout_fault make check-layout-fault LAYOUT_ODB="$final_odb"
run_step check_clock_fault make check-clock-fault CLOCK_ODB="$flow_results/4_cts.odb"
run_step check_fill make check-fill
run_step check_fill_fault make check-fill-fault
# Timing with the metal fill tied to ground: the sign-off extraction has none
run_step fill_spef make views-fill-spef
run_step check_fill_timing make check-fill-timing
run_step check_fill_timing_fault make check-fill-timing-fault
run_step check_ir_fault make check-ir-fault
run_step check_views make check-views
run_step check_views_fault make check-views-fault

# Checks on the sign-off run's parasitics and reports
if [[ -n "${signoff_pid:-}" ]]; then
    wait "$signoff_pid"
fi
run_step check_clock make check-clock CLOCK_ODB="$final_odb" \
    CLOCK_SPEF_SLOW="$(ls "$out"/parasitics/slow_*.spef 2>/dev/null | head -1)" CLOCK_SPEF_FAST="$(ls "$out"/parasitics/fast_*.spef 2>/dev/null | head -1)"
run_step check_ir make check-ir
# The hand-off tables name the run; a base_* variant carries no run number
run_name=${SIGNOFF_RUN:-make signoff at $(git rev-parse --short HEAD)}
run_step handoff_results make handoff-results RUN="$run_name"
run_step handoff_results_fault make handoff-results-fault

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
