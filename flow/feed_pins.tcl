# Feed pins: the strap pair nearest each of W/6, W/2 and 5W/6 runs on to the
# north and south edges of the die, where the chip grid lands on it

set block [ord::get_db_block]
set die [$block getDieArea]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $top_layer && [$sbox getDY] > [$die dy] / 2} {
        lappend straps [list $sbox $wire]
      }
    }
  }
  foreach sixth {1 3 5} {
    set target [expr {[$die dx] * $sixth / 6}]
    set nearest [lindex [lsort -integer -index 0 [lmap strap $straps {
      set sbox [lindex $strap 0]
      list [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $target)}] {*}$strap
    }]] 0]
    lassign $nearest distance sbox wire
    foreach {y0 y1} [list [$die yMin] [$sbox yMin] [$sbox yMax] [$die yMax]] {
      odb::dbSBox_create $wire $top_layer [$sbox xMin] $y0 [$sbox xMax] $y1 STRIPE
      set pin [odb::dbBPin_create $bterm]
      $pin setPlacementStatus FIRM
      odb::dbBox_create $pin $top_layer [$sbox xMin] $y0 [$sbox xMax] $y1
      utl::report [format "feed pin %s TopMetal1 x %.2f to %.2f, y %.2f to %.2f" $net_name \
        [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox xMax]] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
    }
  }
}

source $::env(LMEM_FLOW)/checks.tcl
lmem_check_macros
lmem_check_supplies

# Mailbox control registers by their link pins (flow/mailbox_anchors.tcl)
if {[llength $::env(LMEM_MAILBOX_ANCHORS)]} {
  source $::env(LMEM_FLOW)/mailbox_anchors.tcl
}
