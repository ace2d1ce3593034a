# Routing resources for the global router. With 0.65 on Metal2 and 0.5 on
# Metal3, the crossings of the column gaps with the channels overflowed by
# thousands of edges (runs/08_transport.rst), and with 0.15 above Metal2 the
# last 1 to 3 tracks a gcell were still short where the gaps meet the upper
# channel, so the router did not converge (runs/09_clock_tree.rst). Metal2
# keeps more margin for pin access under the cells. The clk trunk stays on
# Metal4/Metal5, where its double-width rule was set.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Setup repair on the global routes without the rebuffer move. In run 15 it
# strung 40 buf_1 in series beside bank 0's adders (530 rebuffer cells in all),
# and bank 0's A_DIN[42] then missed by 1.24 ns at the slow corner on global
# route parasitics (runs/15_closure.rst). Long nets are buffered by the
# design repair before it.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"
