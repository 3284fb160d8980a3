#!/usr/bin/env bash
# An ECO script on one flow variant of a tree, as a new variant that the
# flow's report and GDS steps finish: run_eco.sh TREE SOURCE VARIANT SCRIPT
set -euo pipefail

tree=$(realpath "$1")
source_variant=$2
variant=$3
script=$(realpath "$4")
threads=${ECO_CORES:-8}
work=$tree/build/flow
source_results=$work/results/ihp-sg13g2/lmem_tile/$source_variant
results=$work/results/ihp-sg13g2/lmem_tile/$variant
reports=$work/reports/ihp-sg13g2/lmem_tile/$variant
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$tree/flow/config.mk" WORK_HOME="$work"
      FLOW_VARIANT="$variant" NUM_CORES="$threads")

mkdir -p "$results" "$reports"
rm -f "$results/6_1_fill.odb"
cp "$source_results/1_2_yosys.v" "$results/"
ECO_INPUT_ODB=$source_results/6_final.odb \
ECO_OUTPUT_ODB=$results/6_1_fill.odb ECO_OUTPUT_SDC=$results/6_1_fill.sdc \
ECO_CONGESTION_REPORT=$reports/eco_congestion.rpt ECO_DRC_REPORT=$reports/eco_drc.rpt \
ECO_CONSTRAINTS=$tree/constraints ECO_FLOW=$tree/flow \
  "${orfs[@]}" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_eco
test -f "$results/6_1_fill.odb"
"${orfs[@]}" do-6_report do-gds
