# Global routing capacity. Crowding Metal2 slows detailed routing most, so it
# keeps the largest reserve. The 0.65, 0.5 and 0.15 first used on Metal2 to
# Metal4 left the west band a third of Metal2 and the macros a fraction of
# their free Metal4, and both overflowed (runs 9 and 10). Set here rather than
# for placement, whose routability mode would read these capacities and
# inflate the cells. With 0.3 on Metal3 and 0.1 on Metal5, run 12's first
# route left 3 of horizontal overflow in the channels and the flow's route
# after timing repair stopped on it (GRT-0232); with 0.25 and 0.05 (run 12a)
# the first route ended with none. Run 13b, with more repair buffers and the
# wider row cut at the macros, overflowed by 2 on Metal5 at channel A's mouth
# with those reserves and its incremental route after repair ran on for over
# 15 minutes. With 0.2 on Metal3 and none on Metal5 (run 13c) the first route
# ended with none in half the time.
set reserves {0.35 0.2 0.1 0.0}
if {[info exists ::env(LMEM_ROUTE_RESERVES)]} {
  set reserves $::env(LMEM_ROUTE_RESERVES)
}
foreach layer {Metal2 Metal3 Metal4 Metal5} reserve $reserves {
  set_global_routing_layer_adjustment $layer $reserve
}
