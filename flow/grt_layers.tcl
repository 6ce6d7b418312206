# The global router's layers and capacities: the global route stage (flow/global_route.tcl) and every
# later session of its own that routes incrementally (the ECO's sessions, its antenna rounds and its closing
# round), which do not inherit them from the database
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
# metal2 carries the cell pins and the macro pins, so it keeps the most room; the pin channels between
# facing histogram macros overflowed at 0.65 and 0.5 (22,810 against 16,298 at 0.4 and 0.3)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
