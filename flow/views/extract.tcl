# SPEF of lmem_tile at each corner, extracted from the final database with the
# flow's own settings

set views $::env(VIEWS_DIR)
source $views/sources.tcl
read_db $::env(VIEWS_ODB)

# Slow and fast as the flow writes them
set ::env(RCX_RULES) $views_rcx_rules
source $::env(LMEM_FLOW)/rc.tcl
lmem_extract $views/lmem_tile
file rename -force $views/lmem_tile.slow.spef $views/lmem_tile_slow.spef
file rename -force $views/lmem_tile.fast.spef $views/lmem_tile_fast.spef

# Typical at nominal capacitance. adjust_rc scales the values as extracted at
# the slow corner, not the fast ones that lmem_extract left, so the factor is
# typ over slow.
set factor [expr {[dict get $::lmem_corner_scale typ] / [dict get $::lmem_corner_scale slow]}]
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $views/lmem_tile_typ.spef
