# Mailbox anchors move freely from here on (flow/mailbox_anchors.tcl)
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Checks on the placed design
global_connect
source $::env(LMEM_FLOW)/checks.tcl
lmem_check_constraints
lmem_check_endpoints
lmem_check_macros
lmem_check_supplies
