# Global route capacity

# Keep more of M3 and M5 for the SRAM pin channels
# With the platform's 0.25 on every layer the 6 um channels between facing
# SRAMs ran out of vertical tracks, and the router came down onto the
# macros' blocked M4 beside their pins (14 overflows).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
