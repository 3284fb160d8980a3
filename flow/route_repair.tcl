# Global route and repair, each repair followed by a full route
# The first route relieves the overflow at channel A's west mouth by sending
# nets round the east edge of the data macros, and repair_design buffers those
# detours where no row is. Legalization then moves the buffers up to 204 um
# into the channels, and the flow's incremental route, which allows no
# overflow and has no congestion rounds, stopped on GRT-0116. A full route
# with the flow's congestion rounds takes the buffers where they stand.
# Without -allow_congestion, a route that ends with overflow stops the stage
# (GRT-0116).
proc lmem_route_again {name} {
  detailed_placement
  set route_args [lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt {*}$route_args
  estimate_parasitics -global_routing
}

# First route, as the flow's
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design_helper
lmem_route_again repair_design

# Setup and hold
repair_timing_helper
lmem_route_again repair_timing
report_wns
report_tns

