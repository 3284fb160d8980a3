# Bad floorplan for scripts/check_floorplan: data bank 3 leaves the east edge
# and turns to face away from channel A, and the north link's valid pin moves
# to the east edge beside the macros
# Usage: IN_ODB=... OUT_ODB=... openroad -exit -no_init move_macro_and_pin.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_dbank\\?\[3\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation [expr {$x - 20000}] $y
$bank setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm mbx_n_in_valid] getBPins] 0]
foreach box [$pin getBoxes] {
  set layer [$box getTechLayer]
}
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm mbx_n_in_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 1000}] 1000000 [$die xMax] 1000200
$pin setPlacementStatus FIRM

write_db $::env(OUT_ODB)
