# Mailbox FIFO control by its link's pins
#
# A link's push is formed from its in_valid pin and the room and popped
# registers, and in the same cycle it drives the count, the write pointer and
# the slot clock gates. Left free, the placer drew the north mailbox's count
# beside the read arbiter, 2.5 mm from its pins, since the count also feeds
# mbx_nonempty_next there, and the push ran down to it and back up to the
# slot gate decode (runs/margin.rst). These registers are therefore placed
# and held 150 um inward of the link's pins until detailed placement, so that
# the push and the slot logic gather around them. A placement region does the
# same in principle, but the timing-driven global placement stops on the core
# reset net that crosses it (RSZ-2008).

set block [ord::get_db_block]
set inward [ord::microns_to_dbu 150]
set members {count room popped wr_ptr}

proc lmem_anchor_row {block x y width} {
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax] || [info exists ::lmem_anchor_taken([$row getName])]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

foreach {index link} {0 n 1 e 2 w} {
  if {$link ni $::env(LMEM_MAILBOX_ANCHORS)} {
    continue
  }
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match mbx_${link}_* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set core [$block getCoreArea]
  switch $link {
    n { set y [expr {[$core yMax] - $inward}] }
    e { set x [expr {[$core xMax] - $inward}] }
    w { set x [expr {[$core xMin] + $inward}] }
  }

  set prefix "g_mailbox\[$index\].u_mailbox."
  set anchored 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0} {
      continue
    }
    regexp {^[A-Za-z_]+} [string range $name [string length $prefix] end] stem
    if {$stem ni $members} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set row [lmem_anchor_row $block $x $y $width]
    if {$row == ""} {
      utl::error FLW 980 "mailbox_anchors: no free row near the $link link for $name"
    }
    set ::lmem_anchor_taken([$row getName]) 1
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set site_x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr anchored
  }
  utl::report [format "mailbox_anchors: link %s, %d registers at (%.1f %.1f)" $link $anchored \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$anchored != 9} {
    utl::error FLW 981 "mailbox_anchors: link $link has $anchored control registers, expected 9"
  }
}
