#!/usr/bin/env bash
# Runs one ORFS stage, from scratch when the content of its inputs changed.
# ORFS judges by file dates, which a fresh checkout or a restored build/ gets
# wrong both ways, so each stage keeps a hash of its inputs and of the stage
# before it.
# Usage: flow/stage.sh STAGE PREVIOUS_STAGE INPUT...
# With FIRST_TARGET set, that ORFS target of the stage runs first through
# ORFS_FIRST (the route stage's global route at its own thread count).
set -euo pipefail

stage="$1"
previous="$2"
shift 2

stamps="$FLOW_WORK/stamps/$FLOW_VARIANT"
mkdir -p "$stamps"
previous_sum=""
if [[ "$previous" != none ]]; then
    previous_sum=$(cat "$stamps/$previous.sha256")
fi
sum=$( (echo "$previous_sum"; cat "$@") | sha256sum | cut -d' ' -f1)

if [[ -f "$stamps/$stage.sha256" && "$(cat "$stamps/$stage.sha256")" == "$sum" ]]; then
    echo "$stage: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamps/$stage.sha256"
$ORFS "clean_$stage"
if [[ -n "${FIRST_TARGET:-}" ]]; then
    $ORFS_FIRST "$FIRST_TARGET"
fi
$ORFS "$stage"
echo "$sum" > "$stamps/$stage.sha256"
