# Layers of the nets that the ECO routes anew, with laypnr's own
# set_net_routing. The router then keeps each such net to the range given.
proc eco_route_layers {layers nets} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}
