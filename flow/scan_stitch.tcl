# Scan chains stitched by placement: six on clk, one on apb_pclk, one on
# tap_tck, each starting and ending near the south edge

source $::env(LMEM_FLOW)/scan_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Flops by clock domain
set domains {}
foreach flop [lmem_scan_flops] {
  lassign [lmem_clock_domain $flop] port falling
  dict lappend domains $port [list $flop $falling]
}
foreach port [dict keys $domains] {
  if {$port ni {clk apb_pclk tap_tck}} {
    utl::error FLW 960 "scan: flops clocked from $port"
  }
}

# Order within a strip: north along its west half, south along its east half
proc u_turn {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# The core domain in six strips of equal count, west to east
set core_flops [lmap entry [dict get $domains clk] {lindex $entry 0}]
set by_x [lmap entry [lsort -integer -index 1 [lmap flop $core_flops {list $flop {*}[$flop getLocation]}]] {lindex $entry 0}]
set chains {}
for {set strip 0} {$strip < 6} {incr strip} {
  set first [expr {$strip * [llength $by_x] / 6}]
  set last [expr {($strip + 1) * [llength $by_x] / 6 - 1}]
  lappend chains [u_turn [lrange $by_x $first $last]]
}
lappend chains [u_turn [lmap entry [dict get $domains apb_pclk] {lindex $entry 0}]]

# TAP: the falling-edge flops first, so that each flop shifts once a cycle
set falling {}
set rising {}
foreach entry [dict get $domains tap_tck] {
  lassign $entry flop edge
  if {$edge} {
    lappend falling $flop
  } else {
    lappend rising $flop
  }
}
lappend chains [concat [u_turn $falling] [u_turn $rising]]

# No chain ends on a synchronizer's first stage. The last flop that is not
# one moves to the end, since swapping the last two would loop for ever where
# both are first stages.
set domain_names {clk clk clk clk clk clk apb_pclk tap_tck}
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set last ""
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![lmem_first_stage [lindex $chain $index] [lindex $domain_names $k]]} {
      set last $index
      break
    }
  }
  if {$last == ""} {
    utl::error FLW 962 "scan: chain $k holds only synchronizer first stages"
  }
  set flop [lindex $chain $last]
  lset chains $k [concat [lreplace $chain $last $last] [list $flop]]
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] == "NULL"} {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# A start location for a port's own cell: the nearest point of the core
proc port_location {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  return [list $x $y]
}

# Stitching. The scan ports pass a buffer and a gate on scan_mode, so that
# they are constant in functional use and each port sees a buffer.
set scan_mode [[$block findBTerm scan_mode] getNet]
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]

  set buffer [new_cell sg13g2_buf_1 scan_input_buffer_$k [port_location "scan_in\[$k\]"]]
  [$buffer findITerm A] connect [$in_port getNet]
  set gate [new_cell sg13g2_and2_1 scan_input_gate_$k [[lindex $chain 0] getLocation]]
  [$gate findITerm A] connect [output_net $buffer X]
  [$gate findITerm B] connect $scan_mode
  [[lindex $chain 0] findITerm SCD] connect [output_net $gate X]

  for {set i 1} {$i < [llength $chain]} {incr i} {
    [[lindex $chain $i] findITerm SCD] connect [output_net [lindex $chain [expr {$i - 1}]] Q]
  }

  # scan_out comes from a tie cell until now
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [new_cell sg13g2_and2_1 scan_output_gate_$k [[lindex $chain end] getLocation]]
  [$gate findITerm A] connect [output_net [lindex $chain end] Q]
  [$gate findITerm B] connect $scan_mode
  set buffer [new_cell sg13g2_buf_1 scan_output_buffer_$k [port_location "scan_out\[$k\]"]]
  [$buffer findITerm A] connect [output_net $gate X]
  [$buffer findITerm X] connect $out_net
  utl::report "scan: chain $k on [lindex $domain_names $k], [llength $chain] flops"
}

# Port buffers on the two scan controls, which buffer_ports skips because
# they are held by case analysis
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  set buffer [new_cell sg13g2_buf_4 ${port}_port_buffer [port_location $port]]
  set inside [new_net ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inside
}

source $::env(LMEM_FLOW)/checks.tcl
lmem_check_endpoints
