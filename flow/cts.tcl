# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here. ORFS has dropped
# SDC_FILE by this stage, hence the flow's own LMEM_SDC_FILES.
set ::clock_tree_built 1
foreach sdc_file $::env(LMEM_SDC_FILES) {
  read_sdc $sdc_file
}
estimate_parasitics -placement
report_worst_slack -max
set block [ord::get_db_block]

# Each clock gate drives the root buffer of its own subtree, which the tree
# builder puts at the centre of the registers. In run 12a a mailbox gate
# (sg13g2_slgcp_1) drove 0.14 pF to a root 140 um away with 0.56 ns of slew,
# which left its registers 0.84 ns behind the mean of the clk port registers.
# The root moves beside its gate and drives the distance itself.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf* [[$root getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr moved
}
utl::report "cts: $moved gated subtree roots moved beside their gates"

# The H-tree's branch points fall over the macros for registers in the west
# band, so that level-five nets in run 12a reached up to 970 um and left
# 400 ps of slew at some register clock pins (typical corner, 150 ps allowed).
repair_clock_nets -max_wire_length 300
detailed_placement
estimate_parasitics -placement

# Buffer outputs on the core clock tree, gates excluded, as taps
set taps {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] == "NULL"} {
      continue
    }
    lappend taps $output
    lappend nets [$output getNet]
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# SRAM clocks. Each macro is clocked the lead ahead of the mean arrival at
# its bank-port registers, for the hold time of its inputs (up to 1.02 ns at
# the slow corner), and takes a buffer of its own on the tap whose arrival
# fits best. Taps with eight loads are full.
set lead $::env(LMEM_SRAM_CLOCK_LEAD)
set buffer_delay 0.15

proc lmem_best_tap {taps target pin_x pin_y} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    if {[input_count [$tap getNet]] >= 8} {
      continue
    }
    lassign [[$tap getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set cost [expr {abs([arrival [get_pins [[$tap getInst] getName]/X]] - $target) + $distance / 2000.0}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set clock_pins [get_pins */CLK]
set srams {}
foreach net [$block getNets] {
  if {![regexp {^sram_clock_(\d+)$} [$net getName] -> index]} {
    continue
  }
  set sram [[lindex [$net getITerms] 0] getInst]
  set sram_pin "[$sram getName]/[[[lindex [$net getITerms] 0] getMTerm] getName]"
  regsub {\.u_ram\.u_macro$} [string map {\\ {}} [$sram getName]] {} prefix
  set arrivals {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[string first $prefix. $name] == 0 && [get_property $pin is_register_clock]} {
      lappend arrivals [arrival $pin]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 970 "cts: no registers under $prefix"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set pin_box [[lindex [$net getITerms] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [lmem_best_tap $taps [expr {$mean - $lead - $buffer_delay}] $pin_x $pin_y]
  if {$best == ""} {
    utl::error FLW 971 "cts: no free tap for [$sram getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer_$index]
  set sram_box [$sram getBBox]
  if {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y} {
    set buffer_y [expr {[$sram_box yMin] - 10000}]
  } else {
    set buffer_y [expr {[$sram_box yMax] + 6000}]
  }
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm X] connect $net
  lappend srams [list $prefix $mean $sram_pin $buffer $pin_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The buffer's delay and the wire to the macro differ from the guess, by up
# to 0.16 ns in run 9, and a move changes the load of both taps, so each
# macro moves to the tap that corrects its measured lead, up to three times.
# Run 10 moved each once and left banks 3, 5 and 7 at 0.34 to 0.48 ns.
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  foreach entry $srams {
    lassign $entry prefix mean sram_pin buffer pin_x pin_y
    set error [expr {$mean - [arrival [get_pins $sram_pin]] - $lead}]
    if {abs($error) < 0.03} {
      continue
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set old_tap [get_pins [[[$old_net getFirstOutput] getInst] getName]/X]
    set target [expr {[arrival $old_tap] + $error}]
    $input disconnect
    set best [lmem_best_tap $taps $target $pin_x $pin_y]
    $input connect [$best getNet]
    if {[$best getNet] != $old_net} {
      incr moved
    }
  }
  estimate_parasitics -placement
  utl::report "cts: SRAM lead pass $pass moved $moved macros"
  if {!$moved} {
    break
  }
}

foreach entry $srams {
  lassign $entry prefix mean sram_pin buffer
  set macro [arrival [get_pins $sram_pin]]
  set tap [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  utl::report [format "cts: %s registers %.3f ns, macro %.3f ns, lead %.3f ns, from %s" \
    $prefix $mean $macro [expr {$mean - $macro}] [$tap getName]]
}
source $::env(LMEM_FLOW)/port_clock.tcl
report_clock_skew

repair_timing_helper -setup -max_iterations 500
source $::env(LMEM_FLOW)/rebuffer.tcl
lmem_repair_without_chains
repair_timing_helper -hold
detailed_placement

# Buffers from the repairs above have no supply connection yet
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
