# Timing ECO on the routed lmem_tile: the resizer repairs slew, capacitance,
# setup and hold with the sign-off extraction's parasitics, the new and resized
# cells are legalised with every other cell held, and only the nets whose
# pins changed are routed again.
#
# Usage (flow/flow.mk, target eco):
#   ECO_INPUT_ODB=6_final.odb ECO_SPEF_SLOW=slow.spef ECO_SPEF_FAST=fast.spef \
#   ECO_OUTPUT_ODB=6_1_fill.odb ECO_OUTPUT_SDC=6_1_fill.sdc openroad -exit flow/eco.tcl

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

# The func mode's constraints with the built tree, as after clock tree
# synthesis (flow/cts.tcl)
set ::clock_tree_built 1
foreach sdc_file $::env(LMEM_SDC_FILES) {
  read_sdc $sdc_file
}
source $platform/setRC.tcl
source $flow/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc lmem_report {label} {
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  utl::report [format "eco: %s: setup %.3f ns, hold %.3f ns, TNS %.3f ns" $label $setup $hold $tns]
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

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_iterations 500
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_iterations 500
lmem_report "after repair, old wires"

# Only new and resized cells move; the rest stand where they were routed.
# Decap within 10 um of a new or resized cell makes room for it (run 12a's
# first ECO could not place one upsized buffer among held cells).
set grid [ord::microns_to_dbu 20]
set margin [ord::microns_to_dbu 10]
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

# Wires of every net whose pins changed or whose cells moved go; the global
# router and the detailed router lay them again
set moved_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] != [lmem_net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] != [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr moved_nets
  }
}
utl::report "eco: $moved_nets nets to route again"
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION_REPORT)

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
