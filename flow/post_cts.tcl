# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_timing_helper -setup

# The platform bars the delay cells with its other weak cells, while one
# pads a hold path about as far as a chain of two or three buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# the router's own hold options stay with the tools
set ::hold_repair_options {}
if {[info exists ::env(ROUTER_HOLD)]} {
  source $::env(ROUTER_HOLD)
}
repair_timing_helper -hold {*}$::hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement
