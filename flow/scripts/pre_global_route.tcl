# Clock nets route on M5 to M7, above the leaf-level signal congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
