source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# repair on the routed wires; laypnr re-extracts, resizes and buffers, and
# routes the changed nets again in rounds that it keeps only if they gain.
# Hold keeps 6 ps, over the routed view's largest optimism against the
# sign-off (+4.8 ps on memory inputs), and stops at the margin: with one
# end 2 ps under it, the repair had put in 2,663 buffers
repair_routed_timing -setup_margin 5 -hold_margin 6 -hold_args {-hold_missed_only} -design_args {-slew_margin 10} -extract_args "-ext_model_file $::env(RCX_RULES)"

# figures on a full extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set file [open $::env(OUT)/eco_figures.txt w]
foreach corner $::env(CORNERS) {
  puts $file [format "setup_slack_ps %s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $file [format "hold_slack_ps %s %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $file [format "tns_ps %.1f" [total_negative_slack -max]]
close $file

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
