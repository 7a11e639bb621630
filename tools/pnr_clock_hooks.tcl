# CLOCK NETS' LAYERS
# The router keeps the named nets, those at register and macro pins too, to a range of layers but for their ways
# into pins; set_routing_layers -clock leaves out the nets at the pins.
proc clock_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
