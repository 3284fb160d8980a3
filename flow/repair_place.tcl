# Setup repair on the global placement, ahead of legalization. The iteration
# cap stops repair_timing circling on the stall outputs, which no sizing or
# buffering can close (see the placement run record).

source $::env(LMEM_FLOW)/checks.tcl
lmem_check_constraints
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 500

source $::env(LMEM_FLOW)/rebuffer.tcl
lmem_repair_without_chains
report_worst_slack -max
report_tns
