# Crowding Metal2 slows detailed routing most, so global routing leaves more
# of it free. Set here rather than for placement, whose routability mode would
# read these capacities and inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
