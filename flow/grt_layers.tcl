# GLOBAL-ROUTE CAPACITY BY LAYER
# The first detailed-route iteration of the routed base (flow of 7a3caf0) left 35,679 violations,
# 23,670 of them on M2 and V2 and 7,712 on M3, against 0.25 of each layer held back by the
# platform. The global router therefore keeps more of M2 and M3 free, so that pin access on them
# has room and longer wires go up. The placer keeps the platform's figures, since it reads the
# same command from the platform's script.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
