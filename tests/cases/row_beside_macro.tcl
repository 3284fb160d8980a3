# Bad floorplan for scripts/check_floorplan: a row laid 1 um below data bank 7,
# inside the NWell clearance of NW.b1
# Usage: IN_ODB=... OUT_ODB=... openroad -exit -no_init row_beside_macro.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_dbank\\?\[7\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
set template [lindex [$block getRows] 0]
set site [$template getSite]
set box [$bank getBBox]
set sites [expr {[$box getDX] / [$site getWidth] / 2}]
set y [expr {[$box yMin] - [ord::microns_to_dbu 1.0] - [$site getHeight]}]
odb::dbRow_create $block ROW_BESIDE_BANK7 $site [$box xMin] $y R0 HORIZONTAL $sites [$site getWidth]

write_db $::env(OUT_ODB)
