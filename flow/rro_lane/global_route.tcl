# the platform reserves 25% of every layer for the detailed router. At 76%
# utilization the first route then ended 63 tracks over that on M3 and M5,
# and the detailed router still finished those gcells clean in six passes.
# With 20% kept on M2, which carries the rails and most pin access, and 8%
# above it, no edge is over capacity after the repairs at global route
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M6 0.08
