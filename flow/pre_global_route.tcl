# Ahead of global routing: the layer reserves, and the spare groups, which
# join once the tree is built so that repair and the tree builder leave them
# alone
source $::env(LMEM_FLOW)/global_route.tcl

# Clock nets route at the default width and spacing. With the tree's
# double-spacing rule kept, global routing of run 10 ran round after round,
# taking the rule off a few clock nets each time to relieve the overflow.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "clock nets: non-default rule taken off $ndr_nets nets"
source $::env(LMEM_FLOW)/spares.tcl
detailed_placement

# Global route and the repairs after it, ahead of the flow's own route, which
# then repeats the last of them. The flow's own repair is left off: run after
# its route, repair_design legalized the whole design after every few buffers
# (following the flow's empty incremental route) or stopped on EST-0104
# (following its antenna repair). Set here, with the route stage's inputs, so
# that the stages before it keep their results.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
source $::env(LMEM_FLOW)/route_repair.tcl
