# Before the clock tree

# Price the clock trunks by the layers that global routing will give them, so
# that the tree is built on the delays that the routes will have
set_routing_layers -clock [join $::env(CLOCK_ROUTING_LAYERS) -]
