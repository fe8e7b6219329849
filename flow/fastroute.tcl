# Global routing layers

# Keep signals and clocks on Metal2 to Metal5, since TopMetal1 carries the grid and TopMetal2 belongs to the chip
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve a share of each layer
# The placer reads these as well, so a uniform value is set here and the
# routing stage may narrow Metal2 and Metal3 further.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
