# Macros, keep-out and pins of lmem_tile

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core_height [expr {$core_y1 - $core_y0}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Macros by master, numbered from their instance names
set data_macros {}
set fetch_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "RM_IHPSG13_2P_512x32_c2_bm_bist" && [regexp {g_dbank\\?\[(\d+)} [$inst getName] -> bank]} {
    dict set data_macros $bank $inst
  } elseif {$master == "RM_IHPSG13_1P_256x48_c2_bm_bist" && [regexp {g_lane\\?\[(\d+)} [$inst getName] -> lane]} {
    dict set fetch_macros $lane $inst
  }
}
if {[dict size $data_macros] != 8 || [dict size $fetch_macros] != 4} {
  utl::error FLW 950 "floorplan: found [dict size $data_macros] data and [dict size $fetch_macros] instruction macros"
}

# Data banks: two columns flush with the east edge, four rows centred north
# to south. Rows 0 and 2 are mirrored so that each pair of rows faces one
# channel with its pins, and rows 1 and 2 stand back to back. Abutted, their
# edge shapes break Metal2 and NWell spacing (M2.b, NW.b), so a small gap
# stays between them.
set data_master [[dict get $data_macros 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set channel $::env(LMEM_CHANNEL)
set row_gap $::env(LMEM_ROW_GAP)
set block_height [expr {4 * $data_height + 2 * $channel + $row_gap}]
set block_y0 [snap [expr {$core_y0 + ($core_height - $block_height) / 2}] 0.42]
set east_x [expr {$core_x1 - $data_width}]
set west_x [expr {$east_x - $::env(LMEM_COLUMN_GAP) - $data_width}]
set row_y [list \
  $block_y0 \
  [expr {$block_y0 + $data_height + $channel}] \
  [expr {$block_y0 + 2 * $data_height + $channel + $row_gap}] \
  [expr {$block_y0 + 3 * $data_height + 2 * $channel + $row_gap}]]
set row_orient {MX R0 MX R0}
dict for {bank inst} $data_macros {
  set row [expr {$bank / 2}]
  set x [expr {$bank % 2 ? $east_x : $west_x}]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
    -orientation [lindex $row_orient $row] -exact
}

# Instruction banks: two along the south edge and two along the north edge,
# outer lanes at the west end, pins facing the bands' logic. In the west band
# they stood as walls across the lane logic, which then routed north to south
# through two 50 um gaps.
set fetch_master [[dict get $fetch_macros 0] getMaster]
set fetch_width [ord::dbu_to_microns [$fetch_master getWidth]]
set fetch_height [ord::dbu_to_microns [$fetch_master getHeight]]
# The south pair stands further east, leaving the south-west corner to the
# loader, whose pins and buffer sit next to the write router there.
set fetch_margin $::env(LMEM_FETCH_MARGIN)
set fetch_gap $::env(LMEM_FETCH_GAP)
set loader_corridor $::env(LMEM_LOADER_CORRIDOR)
set north_west [snap [expr {$core_x0 + $fetch_margin}] 0.48]
set north_east [snap [expr {$north_west + $fetch_width + $fetch_gap}] 0.48]
set south_west [snap [expr {$core_x0 + $loader_corridor}] 0.48]
set south_east [snap [expr {$south_west + $fetch_width + $fetch_gap}] 0.48]
set fetch_south [snap [expr {$core_y0 + $fetch_margin}] 0.42]
set fetch_north [snap [expr {$core_y1 - $fetch_margin - $fetch_height}] 0.42]
set fetch_slots [dict create \
  0 [list $south_west $fetch_south MX] \
  1 [list $south_east $fetch_south MX] \
  2 [list $north_east $fetch_north R0] \
  3 [list $north_west $fetch_north R0]]
dict for {lane inst} $fetch_macros {
  lassign [dict get $fetch_slots $lane] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
set north_east_end [expr {$north_east + $fetch_width}]
set south_east_end [expr {$south_east + $fetch_width}]
foreach inst [concat [dict values $data_macros] [dict values $fetch_macros]] {
  $inst setPlacementStatus FIRM
}

# Soft blockages keep the placer's cells out of the channel mouths and the
# column gap, where the bank nets need the routing tracks
set mouth $::env(LMEM_CHANNEL_MOUTH)
set data_top [expr {[lindex $row_y 3] + $data_height}]
set soft_boxes [list \
  [list [expr {$west_x - $mouth}] [expr {[lindex $row_y 0] + $data_height}] [expr {$west_x + $mouth}] [lindex $row_y 1]] \
  [list [expr {$west_x - $mouth}] [expr {[lindex $row_y 2] + $data_height}] [expr {$west_x + $mouth}] [lindex $row_y 3]] \
  [list [expr {$west_x + $data_width}] [lindex $row_y 0] $east_x $data_top]]
foreach box $soft_boxes {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
  $blockage setSoft
}

# Keep-out for the chip's monitor at the north-east corner of the die: no
# cells, and no wires from Metal1 to TopMetal1
set keepout $::env(LMEM_KEEPOUT)
set keepout_box [list [expr {$die_x1 - $keepout}] [expr {$die_y1 - $keepout}] $die_x1 $die_y1]
set keepout_dbu [lmap value $keepout_box {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Ports by interface
suppress_message PPL 70
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Pins in the given order along one edge, from start to end, evenly spaced on
# the edge's track pitch
proc place_edge {names edge start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  if {$edge in {west east}} {
    set layer Metal3
    set track 0.42
    set size {1.0 0.2}
  } else {
    set layer Metal2
    set track 0.48
    set size {0.2 1.0}
  }
  set count [llength $names]
  set pitch [expr {max($track, floor(($end - $start) / $count / $track) * $track)}]
  set position [snap [expr {($start + $end - ($count - 1) * $pitch) / 2}] $track]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_x1 $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# West edge: each lane's fetch, operand and writeback bits together, lane 0
# in the south, then the west mailbox link at the north end
set lane_buses {
  pe_if_valid pe_if_thread pe_if_pc pe_if_stall pe_if_rvalid pe_if_rdata
  pe_op_valid_a pe_op_valid_b pe_op_thread pe_op_addr_a pe_op_addr_b
  pe_op_stall pe_op_blocked pe_op_rvalid pe_op_rdata_a pe_op_rdata_b
  pe_wb_valid pe_wb_addr pe_wb_data pe_wb_stall pe_wb_blocked
}
set west_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bus $lane_buses {
    set bits [ports_like "$bus\\\[*"]
    set lane_width [expr {[llength $bits] / 4}]
    foreach name $bits {
      if {[bus_bit $name] / $lane_width == $lane} {
        lappend west_pins $name
      }
    }
  }
}
set west_pins [concat $west_pins [ports_like mbx_w_*]]
place_edge $west_pins west $core_y0 $core_y1

# North link between the instruction banks and the keep-out. Its valid
# reaches the read arbiter's starved flags and the north mailbox's slot gates
# over about 2.7 mm, and the timing ECO clocks those registers later
# (runs/eco.rst). Over the gap between the north banks (run 14) its paths
# were shorter, but the global route's last report fell to -1.05 ns, against
# -0.64 ns here, and detailed routing converged far more slowly.
set north_pins [ports_like mbx_n_*]
set middle [expr {($north_east_end + $die_x1 - $keepout) / 2}]
place_edge $north_pins north [expr {$middle - 100}] [expr {$middle + 100}]

# East link beside the band south of the macros, so that it crosses no macro
place_edge [ports_like mbx_e_*] east [expr {$core_y0 + 20}] [expr {$block_y0 - 20}]

# South edge: clock, reset and the loader west of the instruction banks, then
# the APB, TAP and scan ports east of them
place_edge {clk rst_n} south [expr {$core_x0 + 10}] [expr {$core_x0 + 20}]
place_edge [ports_like ldr_*] south [expr {$core_x0 + 40}] [expr {$south_west - 20}]
set south_pins [concat \
  [ports_like apb_*] \
  [ports_like tap_*] \
  [ports_like scan_*]]
place_edge $south_pins south [expr {$south_east_end + 40}] [expr {$core_x1 - 40}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 951 "floorplan: ports without a pin: $unplaced"
}
