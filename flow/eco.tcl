# Timing ECO on the routed lmem_tile, with the sign-off extraction's parasitics
#
# Usage (flow/flow.mk, target eco):
#   ECO_INPUT_ODB=6_final.odb ECO_SPEF_SLOW=slow.spef ECO_SPEF_FAST=fast.spef \
#   ECO_OUTPUT_ODB=6_1_fill.odb ECO_OUTPUT_SDC=6_1_fill.sdc openroad -exit flow/eco.tcl
# ECO_PRE_ROUTE=1 stops before detailed routing and writes nothing.

set flow [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_INPUT_ODB)

# Parasitics ahead of the constraints, as sign-off reads them: the port
# budgets count from the register nearest the mean clock arrival, which the
# parasitics move. Read the other way round, run 18's forecast of the port
# paths was 0.34 ns off sign-off's.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Sign-off's func mode with the built tree, as after clock tree synthesis
# (flow/cts.tcl), with the scan controls left free as in the flow
# (flow/scan_free.sdc), so that hold in shift is seen at every scan input
# that the ECO delays.
set ::clock_tree_built 1
foreach sdc_file {lmem_tile_func.sdc lmem_tile_io.sdc lmem_tile_scan.sdc} {
  read_sdc [file dirname $flow]/constraints/$sdc_file
}
read_sdc $flow/scan_free.sdc
source $flow/rc.tcl
source $flow/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc lmem_report {label} {
  utl::report "eco: [clock format [clock seconds] -format %H:%M:%S]"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "eco: %s, %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  utl::report [format "eco: %s: %d setup and %d hold endpoints, %d slew and %d capacitance pins over" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lmem_report "before"

set block [ord::get_db_block]

# Each cell's master, and each net's pins, before the ECO
proc lmem_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set net_pins [dict create]
set guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set net_pins [$net getName] [lmem_net_pins $net]
  set net_guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend net_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides [$net getName] $net_guides
}

proc lmem_resized {inst} {
  set name [$inst getName]
  expr {![dict exists $::masters $name] || [dict get $::masters $name] != [[$inst getMaster] getName]}
}

# 2 for a net whose pins or cell positions changed, 1 for one whose pins
# stand where they did on cells of another size, 0 for an unchanged net
proc lmem_change {net} {
  set name [$net getName]
  if {![dict exists $::net_pins $name] || [dict get $::net_pins $name] != [lmem_net_pins $net]} {
    return 2
  }
  set change 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $::locations [$inst getName]] || [dict get $::locations [$inst getName]] != [$inst getLocation]} {
      return 2
    }
    if {[lmem_resized $inst]} {
      set change 1
    }
  }
  return $change
}

# SRAM clock lead. The tree clocks each macro 0.65 ns ahead of the mean of its
# own registers by the placement estimate, and routing moved up to 0.33 ns of
# that (run 13c: 0.298 ns on u_fetch.g_lane[1]). The ECO corrects the lead
# after the repairs and the legalization, where the placement estimate of the
# nets that it moves can be read against the extraction of the rest
# (below). Late arrivals carry the 5% derate, so the window is scaled by
# 1.05 to the nominal one that check_clock judges.
proc lmem_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc lmem_input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A macro's clock pin, its registers' prefix and its late lead over them
proc lmem_sram_lead {net register_clocks} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set sram [$load getInst]
  set sram_pin [get_pins "[$sram getName]/[[$load getMTerm] getName]"]
  regsub {\.u_ram\.u_macro$} [string map {\\ {}} [$sram getName]] {} prefix
  set arrivals {}
  foreach entry $register_clocks {
    lassign $entry name time
    if {[string first $prefix. $name] == 0} {
      lappend arrivals $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $prefix [expr {$mean - [lmem_arrival $sram_pin]}] $sram_pin $mean]
}

proc lmem_register_clocks {} {
  set register_clocks {}
  foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock]} {
      lappend register_clocks [list [get_full_name $pin] [lmem_arrival $pin]]
    }
  }
  return $register_clocks
}

set estimated_nets {}

# Filler comes out, and goes back in after routing; decap stays
set filler 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr filler
  }
}
utl::report "eco: $filler filler cells removed"

# The global router follows the nets that the repair changes
global_route -start_incremental

# Drivers of long nets. A cell that drives more than 0.2 pF a unit of drive
# at the slow corner, or more than 0.12 pF a unit within 0.5 ns of a setup
# miss, goes up to the smallest size of its family that drives 0.12 pF a
# unit (buf_1 to buf_8 for run 12a's 0.82 pF). Sizing keeps every net's pins,
# and the detailed router lays a net again much as before, so the extracted
# wire still stands for it.
set scene [sta::find_scene slow]
set db [ord::get_db]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set resized 0
set largest 0
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [lindex $drivers 0]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]
      || [regexp {^sg13g2_(fill|decap|antenna|tie|dlygate|lgcp|slgcp|sighold)} $family]} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net == "NULL"} {
    continue
  }
  set load [$sta_net capacitance $scene max]
  if {$load <= 0.12e-12 * $drive} {
    continue
  }
  if {$load <= 0.2e-12 * $drive} {
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slack_max] > 0.5} {
      continue
    }
  }
  set need [expr {$load / 0.12e-12}]
  set choice ""
  foreach size {2 4 8 16} {
    set candidate ${family}_$size
    if {$size <= $drive || [$db findMaster $candidate] == "NULL" || $candidate in $::env(DONT_USE_CELLS)} {
      continue
    }
    set choice $candidate
    if {$size >= $need} {
      break
    }
  }
  if {$choice == ""} {
    incr largest
    continue
  }
  replace_cell [$inst getName] $choice
  incr resized
}
utl::report "eco: $resized drivers sized up, $largest already at their family's largest size"
lmem_report "sizing"

# Repeaters on long nets. On run 13c two nets from placement repair carried
# 0.88 and 0.95 pF over routes of several millimetres, and their far loads
# saw 2.7 to 2.9 ns of slew (2.51 allowed) with the driver sized up, since the
# wire's own resistance sets it. The loads that see over 2 ns, antenna
# diodes aside, move to a buffer at their centre. Every such net is routed
# again from a global route that sees no other net, and in run 13c-eco2,
# with a bar of 1.5 ns, 34 nets took repeaters and several came out longer
# than before, so the bar stays near the limit.
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net == "NULL" || [$sta_net capacitance $scene max] < 0.4e-12} {
    continue
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > 2.0} {
      lappend far $pin
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $far -location [list $x $y] \
    -buffer_name eco_repeater_[expr {$repeated + 1}] -net_name eco_repeater_net_[expr {$repeated + 1}]
  lappend estimated_nets [$net getName] [get_full_name [get_nets -of_objects [lindex $far 0]]]
  incr repeated
  utl::report [format "eco: %s, %d loads over 2 ns of slew moved to a repeater at (%.1f, %.1f) um" \
    [$net getName] [llength $far] $x $y]
}
utl::report "eco: $repeated repeaters on long nets"
lmem_report "repeaters"

# Aims: the sign-off bars plus what run 18 lost after the ECO's forecast.
# Setup lost 0.018 ns to sign-off and 0.039 ns more to the fill on its kept
# nets, and hold lost 0.016 ns to sign-off (Specification, Margins).
foreach variable {LMEM_SETUP_BAR LMEM_HOLD_BAR} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    utl::error FLW 990 "eco: $variable is not set to a number"
  }
}
set setup_aim [expr {$::env(LMEM_SETUP_BAR) + 0.06}]
set hold_aim [expr {$::env(LMEM_HOLD_BAR) + 0.02}]
utl::report [format "eco: aims setup %.3f ns, hold %.3f ns" $setup_aim $hold_aim]

# The resizer keeps the extracted parasitics of the nets that it sizes.
repair_timing -setup -setup_margin $setup_aim -repair_tns 100 -max_iterations 500 -sequence "sizeup,swap"
lmem_report "repair_timing -setup"

# Useful skew on what sizing left. Run 13c's last misses were mailbox link
# inputs into u_read_arbiter.starved and into the enables of the north
# mailbox's slot clock gates. These registers and gates are clocked up to 0.3
# ns before the port registers' mean that the input budget counts from, while
# the paths that leave them have over 1.2 ns to spare. Such an endpoint takes
# a delay cell on its clock pin, beside it on the same leaf, the smallest that
# meets the setup aim, as long as every path out of the registers that it
# clocks keeps the setup aim and every input of theirs stays above the skew
# hold floor. The hold repair below takes those inputs back to the hold aim
# on the short paths' own branches: on run 19-eco3's database it took the
# floor's +0.018 ns at u_read_arbiter.starved[1] back to +0.070 ns at no cost
# in setup, where the hold aim as the floor had left starved[4] at +0.071 ns
# of setup. Scan data inputs are the scan hold step's.
set skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set skew_hold_floor [expr {$hold_aim - 0.15}]
# Skew aims 0.1 ns above the setup aim: the legalization and the extraction
# read again after it took up to 0.08 ns from such endpoints in run
# 19-eco4's forecast (g_mailbox[0].u_mailbox.room, from above the setup aim
# to +0.15 ns, and +0.124 ns at sign-off), and a delayed register's other
# paths have far more to spare.
set skew_aim [expr {$setup_aim + 0.1}]
# Registers on port paths must stay within 0.5 ns of the mean clock arrival
# (sign-off's clocks check, with macros). Run 19-eco5's skew on the north
# slot gates clocked g_mailbox[0]'s slot 7 words 0.510 ns after the mean, so
# no register that a delayed pin clocks may come later than 0.45 ns after
# the mean at the slow corner.
set skew_clock_bound [expr {[mean_clock_arrival clk slow] + 0.45}]
utl::report [format "eco: skew keeps every register's clock before %.3f ns" $skew_clock_bound]
proc lmem_latest_clock {registers} {
  set latest -1e9
  foreach register $registers {
    set latest [expr {max($latest, [lmem_arrival [get_pins "[$register getName]/CLK"]])}]
  }
  return $latest
}

proc lmem_slack {inst mterm side} {
  return [get_property [get_pins "[$inst getName]/$mterm"] slack_$side]
}

# Registers that a clock pin reaches through the tree's buffers
proc lmem_clocked_registers {inst} {
  if {[$inst findITerm GCLK] == "NULL"} {
    return [list $inst]
  }
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$sink getMaster] getName]]} {
        lappend nets [[$sink findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] == "CLK"} {
        lappend registers $sink
      }
    }
  }
  return $registers
}

# Setup of the paths out of the registers, hold at their inputs and the
# clock gate's enable
proc lmem_skew_slacks {inst registers} {
  set setup_out 1e9
  set hold_in 1e9
  if {[$inst findITerm GATE] != "NULL"} {
    set hold_in [expr {min([lmem_slack $inst GATE min], [lmem_slack $inst SCE min])}]
  }
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL"} {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      # A scan data input's hold is the scan hold step's, which follows
      if {$mterm == "CLK" || $mterm == "SCD"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set setup_out [expr {min($setup_out, [lmem_slack $register $mterm max])}]
      } else {
        set hold_in [expr {min($hold_in, [lmem_slack $register $mterm min])}]
      }
    }
  }
  return [list $setup_out $hold_in]
}

set skew_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_aim] {
  set endpoint [get_property $path endpoint]
  set pin_name [get_property $endpoint lib_pin_name]
  if {[get_property $endpoint direction] == "input" && $pin_name in {D GATE}} {
    lappend skew_endpoints [list [sta::sta_to_db_inst [get_cells -of_objects $endpoint]] $pin_name]
  }
}
set skewed 0
set skew_index 0
foreach entry $skew_endpoints {
  lassign $entry inst endpoint_pin
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbp* $master] && ![string match sg13g2_slgcp* $master]} {
    continue
  }
  set setup_in [lmem_slack $inst $endpoint_pin max]
  set registers [lmem_clocked_registers $inst]
  lassign [lmem_skew_slacks $inst $registers] setup_out hold_in
  if {$setup_in >= $skew_aim || $setup_out < $setup_aim || $hold_in < $skew_hold_floor} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  lassign [$inst getLocation] x y
  incr skew_index
  insert_buffer -buffer_cell [lindex $skew_cells 0] -net [get_nets [$leaf getName]] \
    -load_pins [get_pins "[$inst getName]/CLK"] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_skew_buffer_$skew_index -net_name eco_skew_net_$skew_index
  set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
  set buffer_name [$buffer getName]
  set choice ""
  # Past the setup aim, skew takes no input below the hold aim: the hold
  # repair cannot always win it back where the short path shares the long
  # one's last cells (run 19-eco4: u_read_arbiter.starved[0] at +0.030 ns)
  set reached $setup_in
  foreach cell $skew_cells {
    replace_cell $buffer_name $cell
    lassign [lmem_skew_slacks $inst $registers] trial_out trial_hold
    if {$trial_out < $setup_aim || $trial_hold < $skew_hold_floor
        || ($reached >= $setup_aim && $trial_hold < $hold_aim)
        || [lmem_latest_clock $registers] > $skew_clock_bound} {
      break
    }
    set choice $cell
    set reached [lmem_slack $inst $endpoint_pin max]
    if {$reached >= $skew_aim} {
      break
    }
  }
  if {$choice == ""} {
    set skew_net [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $skew_net
    continue
  }
  replace_cell $buffer_name $choice
  lassign [lmem_skew_slacks $inst $registers] trial_out trial_hold
  utl::report [format "eco: %s/%s clock through %s, setup %.3f to %.3f ns, out %.3f ns, hold %.3f ns (%d registers)" \
    [$inst getName] $endpoint_pin $choice $setup_in [lmem_slack $inst $endpoint_pin max] $trial_out $trial_hold [llength $registers]]
  incr skewed
}
utl::report "eco: $skewed clock pins delayed"
lmem_report "useful skew"

# Scan data inputs under the scan hold aim take a delay cell beside the
# register, the smallest that reaches the aim while the input keeps the
# setup aim. A scan link runs between neighbouring registers, so its hold
# slack is the clock skew between them less a short wire, and any move of
# the clock tree reaches it in full: run 18 ended on g_dbank[6]'s
# wr_addr[1] to forward2[0] link at +0.017 ns, and run 19 on the same link
# at -0.192 ns. Their setup slack in shift is most of the period.
set scan_hold_aim [expr {$hold_aim + 0.03}]
set scan_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set scan_delayed 0
foreach pin [get_pins -hierarchical */SCD] {
  set slack [get_property $pin slack_min]
  if {$slack >= $scan_hold_aim || [get_nets -quiet -of_objects $pin] == ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  incr scan_delayed
  set buffer_name eco_scan_hold_$scan_delayed
  insert_buffer -buffer_cell [lindex $scan_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name eco_scan_hold_net_$scan_delayed
  set buffer_name [[[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst] getName]
  set choice [lindex $scan_cells 0]
  foreach cell $scan_cells {
    replace_cell $buffer_name $cell
    if {[get_property $pin slack_max] < $setup_aim} {
      break
    }
    set choice $cell
    if {[get_property $pin slack_min] >= $scan_hold_aim} {
      break
    }
  }
  replace_cell $buffer_name $choice
  # A delay cell's slow edge raises the register's hold time: one that
  # leaves the input worse than it found it comes out again
  if {[get_property $pin slack_min] <= $slack} {
    if {[$block findInst $buffer_name] == "NULL"} {
      utl::error FLW 991 "eco: no delay cell $buffer_name to remove"
    }
    # Named, since remove_buffers without a name removes every buffer
    remove_buffers $buffer_name
    utl::report [format "eco: %s hold %.3f ns, no delay cell helps" [get_full_name $pin] $slack]
    incr scan_delayed -1
    continue
  }
  utl::report [format "eco: %s hold %.3f to %.3f ns through %s" [get_full_name $pin] $slack \
    [get_property $pin slack_min] $choice]
}
utl::report [format "eco: %d scan data inputs delayed to the scan hold aim of %.3f ns" $scan_delayed $scan_hold_aim]
lmem_report "scan hold"

# Hold buffers stand beside the registers that they delay, and their short
# new nets are timed without wire.
repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_aim -max_iterations 500
lmem_report "repair_timing -hold"

# Only new and resized cells move; the rest stand where they were routed.
# Decap within 5 um of a new or resized cell makes room for it (run 12a's
# first ECO could not place one upsized buffer among held cells).
set grid [ord::microns_to_dbu 20]
set margin [ord::microns_to_dbu 5]
set changed_boxes [dict create]
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend changed_boxes "$gx,$gy" [list $x0 $y0 $x1 $y1]
      }
    }
    incr changed_count
  }
}
set decap_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $grid}],[expr {[$box yMin] / $grid}]"
  if {![dict exists $changed_boxes $key]} {
    continue
  }
  foreach near [dict get $changed_boxes $key] {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr decap_removed
      break
    }
  }
}
utl::report "eco: $changed_count new or resized cells, $decap_removed decap cells removed beside them"

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# The forecast before routing: every new net, and the output net of each moved
# SRAM clock buffer, take a placement estimate, the rest their extraction
proc lmem_read_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  foreach name $::estimated_nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
lmem_read_parasitics
lmem_report "legalised"

# SRAM clock lead, on the legalised database. A macro outside 0.55 to 0.75 ns
# (design review R13's 0.5 to 0.75 ns, less 0.05 ns at the low end for what
# routing takes from a lead) takes its clock buffer to the clock-tree pin whose arrival
# corrects the lead, with the buffer placed beside that net's driver: the
# tap's net then gains a pin at its driver alone, and the buffer drives the
# wire to the macro.
# Run 19's second pass had left the buffer by the macro and hung it on the
# trunk repeater net wire27774, whose routed net came to 0.335 pF and clocked
# g_dbank[6]'s forward gate 0.45 ns late (hold -0.192 ns at sign-off on the
# scan link into forward2[0]); without the trunk, run 20's passes left three
# macros at 0.405 to 0.489 ns, since no other tap near the macros was early
# enough. The tap nets are ranked by their drivers' arrival plus the
# buffer's delay and an Elmore estimate of the new wire, and the best twelve
# are tried with a placement estimate of the buffer's net; the one nearest the aim is kept whose macro clock pin
# keeps its slew under the bound and whose macro keeps setup and hold at its
# other pins at the aims (or where it was, if lower). The hold repair above
# has padded the macro's inputs to its lead of then, so a later clock costs
# their hold at once: on the tree's database a move of g_dbank[2]'s clock
# from 0.700 to 0.617 ns took the hold at its B port inputs from +0.089 to
# -0.045 ns at the fast corner. The window's upper end therefore stays at
# 0.75 ns. Sign-off limits clock-pin slew to 150 ps at
# the typical corner, where cell delays are about two thirds of the slow
# corner's: 0.18 ns at the slow corner stays below it.
set lead_low [expr {0.55 * 1.05}]
set lead_high [expr {0.75 * 1.05}]
set lead_target [expr {0.625 * 1.05}]
set lead_slew_bound 0.18
set lead_trials 12
set lead_reach [ord::microns_to_dbu 400]
# Clock wire at the slow corner (flow/rc.tcl), and a drive resistance for
# sg13g2_buf_8 that only ranks the pins, kOhm and pF per um
set lead_wire_r [lindex $::lmem_clock_rc 0]
set lead_wire_c [expr {[lindex $::lmem_clock_rc 1] * 1.12}]
set lead_drive_r 0.35
proc lmem_wire_delay {dbu} {
  set length [ord::dbu_to_microns $dbu]
  expr {$::lead_drive_r * $::lead_wire_c * $length + 0.5 * $::lead_wire_r * $::lead_wire_c * $length * $length}
}

proc lmem_clock_taps {block} {
  set taps {}
  set nets [list [$block findNet clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]
          || [regexp {^(sram_clock_buffer|eco_skew_buffer)_} [$inst getName]]} {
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
  return $taps
}

proc lmem_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup and hold at a macro's pins other than its clocks
proc lmem_macro_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm getNet] == "NULL" || [$iterm getSigType] != "SIGNAL" || [string match *CLK $mterm]} {
      continue
    }
    set pin [get_pins "[$inst getName]/$mterm"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    if {[$iterm isInputSignal]} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  return [list $setup $hold]
}

# Hang the buffer on a net, beside one of its pins, and estimate the
# buffer's own net. The tap net keeps its extraction, in which the new pin
# has no wire, so the lead counts the extracted arrival at the pin beside
# which the buffer stands, not at the new pin; a placement estimate of a trunk net of a few millimetres is far slower
# than its extraction (run 21's first pass: hung on the trunk net net27761,
# g_dbank[6]'s buffer took g_dbank[4]'s and u_fetch.g_lane[1]'s macro clocks,
# which hang on the same trunk, 0.26 and 0.45 ns later in the forecast).
proc lmem_try_tap {buffer net location} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$location
  est::estimate_parasitic_net [sta::find_net [[[$buffer findITerm X] getNet] getName]]
}

set lead_moved {}
set lead_offsets [dict create]
set lead_tried 0
set register_clocks [lmem_register_clocks]
foreach net [$block getNets] {
  if {![regexp {^sram_clock_\d+$} [$net getName]]} {
    continue
  }
  lassign [lmem_sram_lead $net $register_clocks] prefix lead sram_pin mean
  if {$lead >= $lead_low && $lead <= $lead_high} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  set buffer_input [get_pins [$buffer getName]/A]
  set home_net [[$buffer findITerm A] getNet]
  set home_location [$buffer getLocation]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
    }
  }
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign $home_location buffer_x buffer_y
  set buffer_delay [expr {[lmem_arrival $sram_pin] - [lmem_arrival $buffer_input]
    - [lmem_wire_delay [expr {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)}]]}]
  set aim [expr {$mean - $lead_target}]
  set sram_inst [sta::sta_to_db_inst [get_cells -of_objects $sram_pin]]
  lassign [lmem_macro_slacks $sram_inst] setup_before hold_before
  set setup_floor [expr {min($setup_aim, $setup_before)}]
  set hold_floor [expr {min($hold_aim, $hold_before)}]

  # Every pin of every tap net with room for one more load, ranked
  set ranked {}
  foreach tap [lmem_clock_taps $block] {
    set tap_net [$tap getNet]
    if {$tap_net == $home_net || [lmem_input_count $tap_net] >= 8} {
      continue
    }
    foreach iterm [$tap_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $lead_reach} {
        continue
      }
      set pin [get_pins [lmem_pin_name $iterm]]
      set forecast [expr {[lmem_arrival $pin] + $buffer_delay + [lmem_wire_delay $distance]}]
      lappend ranked [list [expr {abs($forecast - $aim)}] $tap_net [list $x $y] $pin]
    }
  }
  # The best pins, two at most on one net
  set tried_nets [dict create]
  set trials {}
  foreach entry [lsort -real -index 0 $ranked] {
    set name [[lindex $entry 1] getName]
    if {[dict exists $tried_nets $name] && [dict get $tried_nets $name] >= 2} {
      continue
    }
    dict incr tried_nets $name
    lappend trials $entry
    if {[llength $trials] >= $lead_trials} {
      break
    }
  }
  set ranked $trials
  incr lead_tried

  # Try them with the placement estimate of the changed nets
  set best ""
  set best_error [expr {abs($lead - $lead_target)}]
  foreach entry $ranked {
    lassign $entry rank tap_net location pin
    lmem_try_tap $buffer $tap_net $location
    # The wire on the tap net from its driver to the pin beside the buffer
    set offset [expr {max(0.0, [lmem_arrival $pin] - [lmem_arrival $buffer_input])}]
    lassign [lmem_sram_lead $net [lmem_register_clocks]] prefix trial_lead
    set trial_lead [expr {$trial_lead - $offset}]
    set slew [get_property $sram_pin slew_max]
    lassign [lmem_macro_slacks $sram_inst] trial_setup trial_hold
    set trial_setup [expr {$trial_setup - $offset}]
    set trial_hold [expr {$trial_hold - $offset}]
    utl::report [format "eco: %s lead %.3f ns from %s at (%.1f, %.1f) um, slew %.3f ns, setup %.3f ns, hold %.3f ns" \
      $prefix [expr {$trial_lead / 1.05}] [$tap_net getName] [ord::dbu_to_microns [lindex $location 0]] \
      [ord::dbu_to_microns [lindex $location 1]] $slew $trial_setup $trial_hold]
    if {$slew <= $lead_slew_bound && $trial_setup >= $setup_floor && $trial_hold >= $hold_floor
        && abs($trial_lead - $lead_target) < $best_error} {
      set best [list $tap_net $location]
      set best_offset $offset
      set best_error [expr {abs($trial_lead - $lead_target)}]
    }
  }
  if {$best == ""} {
    lmem_try_tap $buffer $home_net $home_location
    utl::report [format "eco: %s lead %.3f ns, no better pin" $prefix [expr {$lead / 1.05}]]
    continue
  }
  lmem_try_tap $buffer {*}$best
  lappend estimated_nets [$net getName]
  dict set lead_offsets [$net getName] $best_offset
  lappend lead_moved $buffer
  utl::report [format "eco: %s lead %.3f ns, clock buffer moved to %s" $prefix [expr {$lead / 1.05}] [[lindex $best 0] getName]]
}
utl::report "eco: [llength $lead_moved] SRAM clock buffers moved"

# The moved buffers are legalised among held cells, with decap within 5 um
# of their new places removed as for the repairs' cells above
if {[llength $lead_moved]} {
  set decap_removed 0
  foreach buffer $lead_moved {
    set box [$buffer getBBox]
    set x0 [expr {[$box xMin] - $margin - [$box getDX]}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin + [$box getDX]}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
      if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        continue
      }
      set decap [$inst getBBox]
      if {[$decap xMax] > $x0 && [$decap xMin] < $x1 && [$decap yMax] > $y0 && [$decap yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr decap_removed
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $lead_moved && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  utl::report "eco: $decap_removed decap cells removed beside the moved SRAM clock buffers"
}
# A tried net that went back keeps its extraction
if {$lead_tried} {
  lmem_read_parasitics
}
set register_clocks [lmem_register_clocks]
foreach net [$block getNets] {
  if {[regexp {^sram_clock_\d+$} [$net getName]]} {
    lassign [lmem_sram_lead $net $register_clocks] prefix lead sram_pin
    if {[dict exists $lead_offsets [$net getName]]} {
      set lead [expr {$lead - [dict get $lead_offsets [$net getName]]}]
    }
    utl::report [format "eco: legalised, %s lead %.3f ns, slew %.3f ns" $prefix [expr {$lead / 1.05}] \
      [get_property $sram_pin slew_max]]
  }
}
lmem_report "SRAM lead"
global_route -end_incremental

set rewired_nets {}
set resized_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  switch [lmem_change $net] {
    2 {lappend rewired_nets $net}
    1 {lappend resized_nets $net}
  }
}

if {[info exists ::env(ECO_PRE_ROUTE)] && $::env(ECO_PRE_ROUTE)} {
  exit
}

# Nets whose pins changed or moved lose their wires, and the global router
# lays only those, since it passes over every net that still has a wire. It
# sees no other net's demand, so its routes can run where the detailed router
# finds no room. Nets of resized cells therefore get back the global routes
# that they were laid on, which the database held before the ECO, and lose
# their wires only then. In run 13c-eco2, which routed them again globally,
# one of them (net19935) went from 0.262 to 0.564 pF and the flow's report
# fell to -1.00 ns.
proc lmem_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
lmem_destroy_wires $rewired_nets
utl::report "eco: [llength $rewired_nets] nets routed again, [llength $resized_nets] laid again on their global routes"
# The router's extra iterations against overflow stopped with a range error
# (std::vector, index 0 of 0) in the second pass of the first make signoff
# at commit c1ba0e9. Such a stop is reported, and the route is laid again
# without those iterations, leaving what overflow there is to the detailed
# router.
if {[catch {global_route -allow_congestion -verbose -congestion_report_file $::env(ECO_CONGESTION_REPORT)} message]} {
  utl::warn FLW 992 "eco: global route stopped ($message), laid again without extra iterations"
  global_route -allow_congestion -congestion_iterations 0 -verbose -congestion_report_file $::env(ECO_CONGESTION_REPORT)
}
foreach net $resized_nets {
  if {![llength [dict get $guides [$net getName]]]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [dict get $guides [$net getName]] {
    lassign $entry layer via_layer x0 y0 x1 y1 jumper to_term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}
lmem_destroy_wires $resized_nets
global_connect
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# Antenna repair and routing again, as the flow's routing stage does; run 12a's
# first ECO left 18 nets over the ratio without it. Each round reruns the
# detailed router over the whole die (22 to 31 minutes at 4 threads on run
# 12a-eco3, whose four rounds mended 78, 12, 3 and 1 nets), so the repair aims
# 20% under the ratio to leave fewer nets for the next round.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas -ratio_margin 20
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
  incr antenna_rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)
