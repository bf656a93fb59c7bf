# ----------------------------------------------------------------------------
# routing.tcl  Signal layers and global routing capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Clock nets on Metal4 and Metal5, whose resistance is a quarter of Metal2's.
# Routed on the lower layers, a leaf of the slice's tree gained 0.6 ns of wire
# delay at global route and the skew cost 0.8 ns of setup slack.
set_routing_layers -clock Metal4-Metal5

# The slice's side strips carry every vertical route past the banks on
# Metal2 and Metal4 only, about 550 of their 750 tracks. A Metal2 adjustment
# of 0.65 left them short and overflowed Metal4 over bank 1; 0.30 routed
# the placed slice without overflow.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
