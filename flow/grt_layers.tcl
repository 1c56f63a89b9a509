# Global routing resources at the global route

# Give the global route a little more of Metal2 to Metal5 than placement
# planned with. Placement spread the cells for the reservation in
# fastroute.tcl, which left two gcell edges one track over once the clock
# tree and hold buffers stood; with these shares the route has no overflow.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
