# l2c_slice before global routing
# Signals use M2 to M7 and clocks M5 to M7. M8 and M9 hold only the supply mesh, and over the
# banks, which block M1 to M6, the top has M7 alone.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
