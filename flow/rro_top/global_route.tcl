# what stays over the reserve after the repairs lies along the lanes' pin
# edges, one track an edge. With the lane's 20% on M2 and 8% above it, 41
# edges were left, and 15% and 3% left the fewest of the settings tried
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.03

# settings of the router itself, kept with the tools
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
