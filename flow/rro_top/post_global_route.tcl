# hold classes that need more than the stage's margin, on the global routes
source [file join [file dirname [info script]] hold_classes.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold_classes {ports 20 scan 15 lane 15}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the stage wrote its guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
