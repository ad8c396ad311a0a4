# hold classes that need more than the stage's margin, on the global routes
source [file join [file dirname [info script]] hold_classes.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold_classes {memory 12 ports 20 scan 12 lane 15}

# scan_en is a constant in both modes, so the repairs take its tree for a
# quiet net, while the sign-off still holds its pins to the slew limit. On
# global routes its longest nets reached 0.40 ns at clock gates' SE pins
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the stage wrote its guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
