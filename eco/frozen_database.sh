#!/usr/bin/env bash
# Release 1.0's routed database, rebuilt from its own commit: the flow and its
# two timing ECO passes, as that commit's make signoff ran them, in a tree of
# its own under build/. Its stages keep their results while their inputs'
# content is unchanged.
set -euo pipefail

release=${FROZEN_COMMIT:-6454895}
root=$(git rev-parse --show-toplevel)
tree=$root/build/frozen/$release
threads=${NUM_CORES:-8}
eco_threads=${ECO_CORES:-8}

# Source tree of the release
if [[ ! -f $tree/.commit ]] || [[ $(cat "$tree/.commit") != "$(git rev-parse "$release")" ]]; then
    rm -rf "$tree.src"
    mkdir -p "$tree.src"
    git -C "$root" archive "$release" | tar -x -C "$tree.src"
    mkdir -p "$tree/build"
    rsync -a --delete --exclude build --exclude .commit "$tree.src/" "$tree/"
    rm -rf "$tree.src"
    git rev-parse "$release" > "$tree/.commit"
fi
cd "$tree"

# Flow and the two ECO passes, as scripts/signoff_steps.sh of the release
make finish FLOW_VARIANT=base NUM_CORES="$threads"
stamps=build/flow/stamps
source_variant=base
for pass in 1 2; do
    source_results=build/flow/results/ihp-sg13g2/lmem_tile/$source_variant
    eco_variant=base_eco$pass
    spef_dir=build/flow/views/$source_variant
    flow/stamped.sh "$stamps/$source_variant/views_spef.sha256" \
        "$source_results/6_final.odb" flow/views/sources.py flow/views/extract.tcl flow/views.mk \
        flow/rc.tcl flow/rcx_rules.py flow/config.mk signoff/lmem_tile.toml constraints/*.sdc -- \
        make views-spef FLOW_VARIANT="$source_variant" VIEWS_GDS="$source_results/6_final.gds"
    flow/stamped.sh "$stamps/$eco_variant/eco.sha256" \
        "$source_results/6_final.odb" "$source_results/1_2_yosys.v" \
        "$spef_dir/lmem_tile_slow.spef" "$spef_dir/lmem_tile_fast.spef" \
        flow/eco.tcl flow/rc.tcl flow/global_route.tcl flow/scan_free.sdc flow/config.mk constraints/*.sdc -- \
        make eco FLOW_VARIANT="$source_variant" ECO_VARIANT="$eco_variant" NUM_CORES="$eco_threads"
    source_variant=$eco_variant
done
sha256sum build/flow/results/ihp-sg13g2/lmem_tile/base_eco2/6_final.odb
