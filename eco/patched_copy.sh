#!/usr/bin/env bash
# A copy of the release with the ECO's RTL and testbench patch applied, which
# must equal this checkout's RTL, testbench and design description, and its
# synthesis, against which equivalence proves the ECO's netlist
set -euo pipefail

release=${FROZEN_COMMIT:-6454895}
root=$(git rev-parse --show-toplevel)
copy=$(realpath -m "${ECO_COPY:-$root/build/frozen/$release-apb}")
patch=$(realpath "${ECO_PATCH:-$root/eco/apb_read_answer.patch}")

mkdir -p "$copy/build"
rm -rf "$copy.src"
mkdir -p "$copy.src"
git -C "$root" archive "$release" | tar -x -C "$copy.src"
(cd "$copy.src" && git apply "$patch")
rsync -a --delete --exclude build "$copy.src/" "$copy/"
rm -rf "$copy.src"

for path in rtl tb design.json; do
    if ! diff -r "$copy/$path" "$root/$path"; then
        echo "patched_copy: $path of the patched release differs from this checkout" >&2
        exit 1
    fi
done

cd "$copy"
make synth FLOW_VARIANT=base NUM_CORES="${NUM_CORES:-8}"
test -f build/flow/results/ihp-sg13g2/lmem_tile/base/1_2_yosys.v
