# Global routing capacity. Crowding Metal2 slows detailed routing most, so it
# keeps the largest reserve. The 0.65, 0.5 and 0.15 first used on Metal2 to
# Metal4 left the west band a third of Metal2 and the macros a fraction of
# their free Metal4, and both overflowed (runs 9 and 10). Set here rather than
# for placement, whose routability mode would read these capacities and
# inflate the cells. With 0.3 on Metal3 and 0.1 on Metal5, run 12's first
# route left 3 of horizontal overflow in the channels and the flow's route
# after timing repair stopped on it (GRT-0232); with 0.25 and 0.05 (run 12a)
# the first route ended with none.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
