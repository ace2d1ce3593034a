# Routing resources for the global router. Metal2 keeps a little more margin
# for pin access under the cells. With 0.65 on Metal2 and 0.5 on Metal3 the
# crossings of the column gaps with the channels overflowed by thousands of
# edges, and with 0.2 and 0.15 by 67 (runs/08_transport.rst). The clk trunk
# stays on Metal4/Metal5, where its double-width rule was set.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
