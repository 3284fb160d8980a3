# Checks on the placed design
global_connect
source $::env(LMEM_FLOW)/checks.tcl
lmem_check_constraints
lmem_check_endpoints
lmem_check_macros
lmem_check_supplies
