# Bad spare cells for scripts/check_layout: the group nearest to the most
# flops is removed with its ties, and one input of a gate in another group is
# left floating
# Usage: IN_ODB=... OUT_ODB=... openroad -exit -no_init remove_spare_group.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Spare cells by group, and the design's flops
set groups {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+_\d+[a-z]?)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[dict size $groups] < 2} {
  error "remove_spare_group: [dict size $groups] spare groups in $::env(IN_ODB)"
}

# Flops counted against their nearest group
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set counts {}
foreach flop $flops {
  lassign [centre $flop] x y
  set nearest Inf
  dict for {group cells} $groups {
    lassign [centre [lindex $cells 0]] gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  dict incr counts $nearest_group
}
set victim [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]

foreach inst [dict get $groups $victim] {
  $inst setDoNotTouch 0
}
foreach inst [dict get $groups $victim] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [string match spare_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "removed spare group $victim, nearest group to [dict get $counts $victim] flops"

# A floating input in the next group
set other [lindex [dict keys [dict remove $groups $victim]] 0]
foreach inst [dict get $groups $other] {
  if {![string match *tie* [$inst getName]] && [[$inst getMaster] getName] != "sg13g2_sdfrbpq_1"} {
    set gate $inst
    break
  }
}
$gate setDoNotTouch 0
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    puts "left [$gate getName]/[[$iterm getMTerm] getName] floating"
    break
  }
}
$gate setDoNotTouch 1

write_db $::env(OUT_ODB)
