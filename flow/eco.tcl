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

# Sign-off's func mode with the built tree, as after clock tree synthesis
# (flow/cts.tcl). The flow's own list may add overlays for its repairs, such
# as free scan controls, that sign-off never judges, so it is not used here.
set ::clock_tree_built 1
foreach sdc_file {lmem_tile_func.sdc lmem_tile_io.sdc lmem_tile_scan.sdc} {
  read_sdc [file dirname $flow]/constraints/$sdc_file
}
source $flow/rc.tcl
source $flow/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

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

# Filler comes out, and goes back in after routing; decap stays
set filler 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr filler
  }
}
utl::report "eco: $filler filler cells removed"

# Each cell's master, and each net's pins, before the repair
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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [lmem_net_pins $net]
  }
}

proc lmem_resized {inst} {
  set name [$inst getName]
  expr {![dict exists $::masters $name] || [dict get $::masters $name] != [[$inst getMaster] getName]}
}

proc lmem_changed {net} {
  set name [$net getName]
  if {![dict exists $::net_pins $name] || [dict get $::net_pins $name] != [lmem_net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[lmem_resized [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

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

# The resizer keeps the extracted parasitics of the nets that it sizes. Hold
# buffers stand beside the registers that they delay, and their short new
# nets are timed without wire.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 500 -sequence "sizeup,swap"
lmem_report "repair_timing -setup"
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_iterations 500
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
global_route -end_incremental

set changed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [lmem_changed $net]} {
    incr changed_nets
  }
}
lmem_report "legalised"

if {[info exists ::env(ECO_PRE_ROUTE)] && $::env(ECO_PRE_ROUTE)} {
  exit
}

# Wires of every net whose pins changed or whose cells were sized go; the
# global router lays only those, since it passes over every net that still
# has a wire, and the detailed router lays them among the others
foreach net [$block getNets] {
  if {![$net isSpecial] && [lmem_changed $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::report "eco: $changed_nets nets to route again"
global_route -allow_congestion -verbose -congestion_report_file $::env(ECO_CONGESTION_REPORT)
global_connect
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# Antenna repair and routing again, as the flow's routing stage does; run 12a's
# first ECO left 18 nets over the ratio without it
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
  incr antenna_rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)
