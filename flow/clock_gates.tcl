# Clock gates split to eight registers each
#
# A gate with 32 registers gets two levels of tree buffers below it, and the
# tree builder then clocks the gate about 1.6 ns ahead of the registers that
# launch its enable, which cost the enable paths up to 1 ns of setup. We copy
# each gate until no copy drives more than LMEM_GATE_FANOUT registers, cut by
# location, so that a gate drives its registers with no buffer in between.

set block [ord::get_db_block]
set limit $::env(LMEM_GATE_FANOUT)

# Halve a group of clock pins across its longer side until each part fits
proc lmem_split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]

  # Parts of whole multiples of the limit, so that no copy is left half empty
  set parts [expr {int(ceil([llength $sinks] / double($limit)))}]
  set half [expr {($parts / 2) * $limit}]
  return [concat \
    [lmem_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [lmem_split_sinks [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [lmem_split_sinks $sinks $limit]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::report "clock gates: [llength $gates] gates, $copies copies added, at most $limit registers each"

# The enables now drive several gates each
global_connect
estimate_parasitics -placement
repair_design_helper
detailed_placement
