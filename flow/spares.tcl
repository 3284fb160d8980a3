# Spare groups of two scan flops and a few gates, on a 240 um grid

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 240]

# The gates and ties are set dont_touch below. The flops are not, because the
# clock tree builder stops on a dont_touch flop (ODB-0370).
set flop_master sg13g2_sdfrbpq_1
set gate_masters {
  sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1
  sg13g2_nand3_1
}
set tie_master sg13g2_tielo
set tie_port L_LO

# Reach limit with room for legalization
set reach_limit [ord::microns_to_dbu 180]

# Design flops and logic instances
set flops {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_SPACER"} {
    continue
  }
  incr logic
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
}

# Free row space: each row level's x intervals less every placement blockage
proc cut_interval {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend kept $interval
      continue
    }
    if {$a < $low} {
      lappend kept [list $a $low]
    }
    if {$high < $b} {
      lappend kept [list $high $b]
    }
  }
  return $kept
}

set levels {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [$box dy]
}
dict for {y intervals} $levels {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      set intervals [cut_interval $intervals [$box xMin] [$box xMax]]
    }
  }
  dict set levels $y $intervals
}

# Group layout: each flop on a row of its own, then the gates and the ties
# packed into rows of the same width. pack gives each cell's x offset and
# row, and the row count last.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set flop_width [[$db findMaster $flop_master] getWidth]
set group_width [expr {$flop_width + 4 * $site_width}]

proc input_count {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc group_masters {flop gates tie} {
  set masters [list $flop $flop {*}$gates]
  set inputs 0
  foreach master_name $masters {
    incr inputs [input_count $master_name]
  }
  for {set first 0} {$first < $inputs} {incr first 8} {
    lappend masters $tie
  }
  return $masters
}

proc pack {masters flop group_width} {
  set offsets {}
  set x 0
  set row -1
  foreach master_name $masters {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$master_name == $flop || $x + $width > $group_width} {
      set x 0
      incr row
    }
    lappend offsets [list $x $row]
    set x [expr {$x + $width}]
  }
  lappend offsets [expr {$row + 1}]
  return $offsets
}

set group_rows [lindex [pack [group_masters $flop_master $gate_masters $tie_master] $flop_master $group_width] end]
set group_height [expr {$group_rows * $row_height}]

# Places where a whole group fits: group centre y and the span of centre x
set spans {}
set ys [lsort -integer [dict keys $levels]]
for {set i 0} {$i + $group_rows <= [llength $ys]} {incr i} {
  set y0 [lindex $ys $i]
  if {[lindex $ys [expr {$i + $group_rows - 1}]] != $y0 + ($group_rows - 1) * $row_height} {
    continue
  }
  set common [dict get $levels $y0]
  for {set k 1} {$k < $group_rows} {incr k} {
    set next [dict get $levels [lindex $ys [expr {$i + $k}]]]
    set overlap {}
    foreach a $common {
      foreach b $next {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high > $low} {
          lappend overlap [list $low $high]
        }
      }
    }
    set common $overlap
  }
  foreach interval $common {
    lassign $interval low high
    if {$high - $low >= $group_width} {
      lappend spans [list [expr {$y0 + $group_height / 2}] [expr {$low + $group_width / 2}] [expr {$high - $group_width / 2}]]
    }
  }
}

# The free place nearest to a point, as {x y distance}
proc nearest_place {spans x y} {
  set best {}
  foreach span $spans {
    lassign $span cy low high
    set cx [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $cx $cy $distance]
    }
  }
  return $best
}

# Grid centred on the core, with at most half a pitch at each edge
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set groups {}
set moved {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    lassign [nearest_place $spans $x $y] cx cy distance
    dict set groups g${column}_$row [list $cx $cy]
    if {$distance > $group_height} {
      lappend moved g${column}_$row
    }
  }
}

# Nearest group to a point, as {name distance}
proc nearest_group {x y groups} {
  set best {{} Inf}
  dict for {name centre} $groups {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return $best
}

set reach {}
foreach flop $flops {
  lappend reach [nearest_group {*}$flop $groups]
}

# A moved group whose flops all stay within reach of the others is dropped.
# Points on the macros crowd into the channels, where their neighbours from
# the next grid row land too.
set dropped 0
foreach name $moved {
  set others [dict remove $groups $name]
  set changes {}
  set kept 0
  foreach index [lsearch -all -index 0 $reach $name] {
    set nearest [nearest_group {*}[lindex $flops $index] $others]
    if {[lindex $nearest 1] > $reach_limit} {
      set kept 1
      break
    }
    lappend changes $index $nearest
  }
  if {!$kept} {
    set groups $others
    foreach {index nearest} $changes {
      lset reach $index $nearest
    }
    incr dropped
  }
}

# A flop still out of reach gets a group of its own beside it, named after
# the grid point nearest to it and a letter
set added 0
while 1 {
  set worst 0
  for {set index 1} {$index < [llength $reach]} {incr index} {
    if {[lindex $reach $index 1] > [lindex $reach $worst 1]} {
      set worst $index
    }
  }
  if {[lindex $reach $worst 1] <= $reach_limit} {
    break
  }
  lassign [lindex $flops $worst] x y
  if {$added == 20} {
    utl::error FLW 980 "spares: flops at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] remain out of reach"
  }
  set column [expr {int(round(double($x - $x_start) / $pitch))}]
  set row [expr {int(round(double($y - $y_start) / $pitch))}]
  set suffix a
  while {[dict exists $groups g${column}_$row$suffix]} {
    set suffix [format %c [expr {[scan $suffix %c] + 1}]]
  }
  set name g${column}_$row$suffix
  lassign [nearest_place $spans $x $y] cx cy
  dict set groups $name [list $cx $cy]
  for {set index 0} {$index < [llength $reach]} {incr index} {
    lassign [lindex $flops $index] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < [lindex $reach $index 1]} {
      lset reach $index [list $name $distance]
    }
  }
  incr added
}

# Gates per group: enough for about 1.5% of the logic instances, from six to
# eleven
set gate_count [expr {int(round(0.015 * $logic / [dict size $groups])) - 2}]
set gate_count [expr {min(max($gate_count, 6), [llength $gate_masters])}]
set masters [group_masters $flop_master [lrange $gate_masters 0 [expr {$gate_count - 1}]] $tie_master]
set offsets [lrange [pack $masters $flop_master $group_width] 0 end-1]

# Row orientation by y
set orients {}
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}

# Groups. Every input goes to a tie-low net of its group, at most eight pins
# to a tie because the constraints limit fanout to eight. A tie's net is not
# named after the cell, since a Verilog module can't hold a wire and an
# instance of one name. Detailed placement legalizes the cells afterwards.
set spare_cells 0
set tie_cells 0
set fixed {}
dict for {name centre} $groups {
  lassign $centre cx cy
  set x0 [expr {$cx - $group_width / 2}]
  set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
  set y0 [expr {$cy - $group_height / 2}]
  set inputs {}
  set ties {}
  set index 0
  foreach master_name $masters offset $offsets {
    lassign $offset dx row
    set y [expr {$y0 + $row * $row_height}]
    set master [$db findMaster $master_name]
    if {$master_name == $tie_master} {
      set inst [odb::dbInst_create $block $master spare_${name}_tie[llength $ties]]
      lappend ties $inst
      incr tie_cells
    } else {
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
      incr spare_cells
    }
    if {$master_name != $flop_master} {
      lappend fixed $inst
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$x0 + $dx}] $y
    $inst setPlacementStatus PLACED
  }

  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm $tie_port] connect $net
    foreach iterm [lrange $inputs 0 7] {
      $iterm connect $net
    }
    set inputs [lrange $inputs 8 end]
  }
}

# Supply pins first, because global_connect skips dont_touch cells
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}

set worst [tcl::mathfunc::max 0 {*}[lmap nearest $reach {lindex $nearest 1}]]
utl::report [format "spares: %d groups (%d moved off macros or blockages, %d of them dropped, %d added for reach), 2 flops and %d gates each" \
  [dict size $groups] [llength $moved] $dropped $added $gate_count]
utl::report [format "spares: %d cells, %.2f%% of %d logic instances, %d tie cells, farthest flop %.1f um from a group centre" \
  $spare_cells [expr {100.0 * $spare_cells / $logic}] $logic $tie_cells [ord::dbu_to_microns [expr {round($worst)}]]]
