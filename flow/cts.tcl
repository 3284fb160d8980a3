# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here. ORFS has dropped
# SDC_FILE by this stage, hence the flow's own LMEM_SDC_FILES.
set ::clock_tree_built 1
foreach sdc_file $::env(LMEM_SDC_FILES) {
  read_sdc $sdc_file
}

estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 500
repair_timing_helper -hold
detailed_placement
