# Decap in the free row space, ahead of detailed routing

set block [ord::get_db_block]
set db [ord::get_db]
set target 0.75

# Cells by row, as x intervals
set taken {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  if {[$master getType] != "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Every gap of four sites or more takes decap_8 cells, and a decap_4 for a
# remainder of four to six sites. filler_placement cannot do this alone,
# because it stops on the first gap that its cells do not fill exactly. The
# decap goes in before detailed routing, so that the router sees its Metal1.
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]
set row_area 0.0
set places {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  set site_width [[$row getSite] getWidth]
  set y [$box yMin]
  set intervals {}
  if {[dict exists $taken $y]} {
    set intervals [lsort -integer -index 0 [dict get $taken $y]]
  }
  lappend intervals [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach interval $intervals {
    lassign $interval low high
    set sites [expr {(min($low, [$box xMax]) - $x) / $site_width}]
    while {$sites >= 4} {
      set master [expr {$sites >= 7 ? $large : $small}]
      lappend places [list $master $x $y [$row getOrient]]
      set width [$master getWidth]
      set x [expr {$x + $width}]
      set sites [expr {$sites - $width / $site_width}]
    }
    set x [expr {max($x, $high)}]
  }
}
set free_area [expr {$row_area - $cell_area}]

# Kept evenly, row by row, down to the target share. The places left go to
# filler, and stay free for ECO cells.
set place_area 0.0
foreach place $places {
  set master [lindex $place 0]
  set place_area [expr {$place_area + double([$master getWidth]) * [$master getHeight]}]
}
set keep [expr {min(1.0, $target * $free_area / $place_area)}]
set quota 0.0
set decap_area 0.0
set count 0
foreach place $places {
  lassign $place master x y orient
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set quota [expr {$quota + $keep * $area}]
  if {$quota < $area} {
    continue
  }
  set quota [expr {$quota - $area}]
  set inst [odb::dbInst_create $block $master DECAP_$count]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set decap_area [expr {$decap_area + $area}]
  incr count
}

global_connect

set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::report [format "decap: %d cells, %.0f um2, %.1f%% of the %.0f um2 of free row space (room for %.1f%%)" \
  $count [expr {$decap_area / $um2}] [expr {100 * $decap_area / $free_area}] [expr {$free_area / $um2}] \
  [expr {100 * $place_area / $free_area}]]
if {$decap_area < 0.7 * $free_area} {
  utl::error FLW 981 "decap: below 70% of the free row space"
}
