# the stage's repair on the global routes, with the delay cells for hold
source [file join [file dirname [info script]] hold_classes.tcl]
set ::hold_repair_options {}
if {[info exists ::env(ROUTER_HOLD)]} {
  source $::env(ROUTER_HOLD)
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# a tenth of each slew limit in hand from here on (see config.mk)
set ::env(SLEW_MARGIN) 10
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold {*}$::hold_repair_options

# hold classes that need more than the stage's margin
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
