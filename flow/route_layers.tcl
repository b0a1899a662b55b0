# Routing layers and the global router's capacity, shared by every stage that routes

# Hold back a quarter of each layer's tracks for detailed routing, and a tenth of M6.
# The staging SRAMs block M1 to M4, so over their row M6 is the only horizontal layer,
# and it carries no pin access there. At 25% on M6, the tree stage's trial route of run r16
# ended its first pass with 376 overflows, 354 of them horizontal over those SRAMs, and
# ran 2 h 35 min without clearing them; at 10% it cleared them in 3.5 min.
proc set_route_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach layer {M2 M3 M4 M5 M7} {
        set_global_routing_layer_adjustment $layer 0.25
    }
    set_global_routing_layer_adjustment M6 0.10
}
