# Read answer out of the core reset, as a metal-only ECO on release 1.0's
# routed database: the reset pins of the APB read answer flops move from the
# core reset tree to spare gates that drive 1.

set eco [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set constraints $::env(ECO_CONSTRAINTS)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
foreach sdc_file {lmem_tile_func.sdc lmem_tile_io.sdc lmem_tile_scan.sdc} {
  read_sdc $constraints/$sdc_file
}
source $::env(ECO_FLOW)/rc.tcl
source $::env(ECO_FLOW)/global_route.tcl

set block [ord::get_db_block]

# Read answer flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.read_(data\\\[\d+\\\]|error)\$} [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 22} {
  utl::error ECO 1 "found [llength $flops] read answer flops, expected 22"
}

# Spare gates whose output is 1 with every input on the group's tie-low net
set high_masters {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand3_1}
set gates {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [lsearch $high_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net == "NULL" || ![string match spare_*_tie*_net [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    lappend gates $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in runs of at most eight along x, the Liberty fanout limit, each run
# on the free gate nearest to its centre
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $flops]
set run_count [expr {([llength $sorted] + 7) / 8}]
set run_size [expr {([llength $sorted] + $run_count - 1) / $run_count}]
set touched {}
for {set run 0} {$run < $run_count} {incr run} {
  set members [lrange $sorted [expr {$run * $run_size}] [expr {($run + 1) * $run_size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set best ""
  set best_distance Inf
  foreach gate $gates {
    lassign [centre $gate] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error ECO 2 "no free spare gate for read answer run $run"
  }
  set gates [lsearch -all -inline -not -exact $gates $best]

  # Spare gates are dont_touch so that no repair takes them
  set net [odb::dbNet_create $block read_answer_reset_off_$run]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
    }
  }
  $best setDoNotTouch 1
  foreach inst $members {
    set pin [$inst findITerm RESET_B]
    set old [$pin getNet]
    if {[lsearch -exact $touched $old] < 0} {
      lappend touched $old
    }
    $pin disconnect
    $pin connect $net
  }
  lappend touched $net
  utl::report [format "eco: %s (%s) drives %d reset pins, %.0f um from their centre" [$best getName] \
    [[$best getMaster] getName] [llength $members] [ord::dbu_to_microns $best_distance]]
}

# Nets whose pins changed lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::report "eco: [$net getName] routed again, [llength [$net getITerms]] pins"
}
global_route -allow_congestion -verbose -congestion_report_file $::env(ECO_CONGESTION_REPORT)
global_connect
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# A metal-only change can't take antenna diodes
if {[check_antennas]} {
  utl::error ECO 3 "antenna violations after the ECO's routing"
}
check_placement

write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)
