# SPEF of lmem_tile with the filled GDS's metal fill tied to ground

# OpenRCX sees fill only as a grounded special net, which overstates what
# floating fill adds, so timing on this SPEF bounds the filled tile from below.
set views $::env(VIEWS_DIR)
source $views/sources.tcl
read_db $::env(VIEWS_ODB)

set ::env(RCX_RULES) $views_rcx_rules
source $::env(LMEM_FLOW)/rc.tcl
source $::env(LMEM_FLOW)/fill_extract.tcl
lmem_add_fill $views/fill_shapes.txt ground
lmem_extract $views/lmem_tile_fill
file rename -force $views/lmem_tile_fill.slow.spef $views/lmem_tile_fill_slow.spef
file rename -force $views/lmem_tile_fill.fast.spef $views/lmem_tile_fill_fast.spef
