# Placement settings with a routing layer above the top's limit

set_routing_layers -signal M2-M8 -clock M4-M8
