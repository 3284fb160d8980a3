# Power grid of lmem_tile: Metal1 rails, Metal5 and TopMetal1 straps, a ring,
# and twelve TopMetal1 feed pins for the chip grid

# Supply connections, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# TopMetal1 straps come in VDD and VSS pairs, seven pairs to every sixth of
# the width, so that a pair stands on each feed point at W/6, W/2 and 5W/6.
# Each rail takes 20% of TopMetal1.
set strap_pitch [expr {round($die_width / 42 / 0.01) * 0.01}]
set top_width [expr {round(0.2 * $strap_pitch / 0.01) * 0.01}]
set top_spacing 4.0
set feed_x [expr {$die_width / 6}]
set top_offset [expr {$feed_x - ($top_spacing + $top_width) / 2 - $core_x0}]
set top_offset [expr {$top_offset - floor($top_offset / $strap_pitch) * $strap_pitch}]

# Rails, TopMetal1 straps and the ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 8.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $strap_pitch -offset $top_offset -starts_with POWER -extend_to_core_ring
# Each rail meets a TopMetal1 strap in a via stack through Metal2 to Metal5.
# As wide as the strap (10.3 um), those stacks stood on every rail and closed
# Metal2 and Metal4 to vertical signals under 40% of the standard-cell area,
# which was most of the vertical overflow of runs 9 to 11 in the west band.
# Two cuts a layer serve a rail: the cells draw about 33 mA (40 mW at the
# typical corner, see the specification's power section) through some 13,000
# stacks, a few microamperes each, against 0.4 mA a cut (the kit's DC limit),
# so the 20 ohm cuts add well under a millivolt.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen

# Metal5 straps across the core, drawn here and joined by a second pdngen
# pass. pdngen can't build them itself: in the grid with the rails it takes
# Metal5 for the rails' first strap layer, which runs parallel to them, and
# stops on channels it can't repair (PDN-0179), and in a grid of their own it
# drops every strap that lands on no macro as floating. Each strap is 2.5 um
# wide in the middle of a row, clear of the rails' via stacks, with VDD and
# VSS three rows apart every seven rows, so each net takes 9.4% of Metal5.
#
# Over the data macros Metal5 is the only layer for horizontal signals, so
# every other strap of each net stops at the west column, and the macros keep
# a strap of each net every 14 rows, four across each macro's supply pins.
set row_height 3.78
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set half_width [ord::microns_to_dbu 1.25]
set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu $::env(LMEM_KEEPOUT)] - 2000}]
set keepout_y [expr {[$die yMax] - [ord::microns_to_dbu $::env(LMEM_KEEPOUT)]}]
set macro_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set macro_x [expr {min($macro_x, [[$inst getBBox] xMin])}]
  }
}
foreach {net_name first_row} {VDD 1.5 VSS 4.5} {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set center [expr {$core_y0 + $first_row * $row_height}]
  set count 0
  while {[ord::microns_to_dbu $center] + $half_width < [$core yMax]} {
    set y [ord::microns_to_dbu $center]
    set x1 [expr {$y + $half_width > $keepout_y ? $keepout_x : [$core xMax]}]
    if {$count % 2} {
      set x1 [expr {min($x1, $macro_x - 2000)}]
    }
    odb::dbSBox_create $wire $metal5 [$core xMin] [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
    set center [expr {$center + 7 * $row_height}]
    incr count
  }
}

# The flow's own pdngen call joins the straps to TopMetal1 and drops vias
# from them onto the SRAMs' Metal4 supply pins
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
add_pdn_connect -grid built -layers {Metal5 TopMetal1}
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
