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
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen

# Metal5 straps, one row high and centred on a rail of their own net (VDD
# rails lie on odd row boundaries), go in a second pass, which the flow's own
# pdngen call builds. In one grid with the rails, pdngen takes them for the
# rails' first strap layer and stops on channels it can't repair (PDN-0179).
# In this pass it keeps only the straps that cross a macro, so the cell bands
# are fed from TopMetal1 alone. Over the macros each rail takes 10% of Metal5.
# The offset is a strap centre.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set row_height 3.78
set metal5_pitch [expr {10 * $row_height}]
define_pdn_grid -name rails -existing
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width $row_height -spacing [expr {4 * $row_height}] \
  -pitch $metal5_pitch -offset $row_height -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# SRAMs: their Metal4 supply pins join the Metal5 straps that cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
