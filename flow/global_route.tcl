# Global routing capacity. Crowding Metal2 slows detailed routing most, so it
# keeps the largest reserve, but the 0.65 and 0.5 first used on Metal2 and
# Metal3 left the west band's vertical routing a third of Metal2 and it
# overflowed (run 9). Set here rather than for placement, whose routability
# mode would read these capacities and inflate the cells.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
