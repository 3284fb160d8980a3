# Ahead of global routing: the layer reserves, and the spare groups, which
# join once the tree is built so that repair and the tree builder leave them
# alone
source $::env(LMEM_FLOW)/global_route.tcl
source $::env(LMEM_FLOW)/spares.tcl
detailed_placement
