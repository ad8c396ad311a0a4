source $::env(SCRIPTS_DIR)/load.tcl
foreach name {6_final.odb 6_final.sdc} {
  if {![file exists $::env(RESULTS_DIR)/$name]} {
    puts "FAIL  hold_flow_slack: no file [file normalize $::env(RESULTS_DIR)/$name]"
    exit 1
  }
}
load_design 6_final.odb 6_final.sdc

# constraints as the hook after the tree reads them, on placement
# estimates, which fix the reference pin of the port delays for the views below
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] .. flow rro_top hold_classes.tcl]

set out $::env(OUT)
set file [open $out.new w]

# worst fast-corner hold slack over the clocks of every classed endpoint.
# Removal checks stay out, as in the sign-off's session, although the class
# of register data pins holds the reset synchronizers' RESETN pins
proc write_slacks {file view names} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end check_role] ni {hold "output hold"}} continue
    set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
    if {![dict exists $names $name]} continue
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  dict for {name slack} $worst {
    puts $file [format "slack %s %s %.2f" $view $name $slack]
  }
  puts "$view: [dict size $worst] endpoints"
}

# classes and slack on placement estimates, as the repair after the tree sees them
set names [dict create]
dict for {class pins} [hold_class_pins] {
  foreach pin $pins {
    set name [string map {\\ {}} $pin]
    puts $file "class $class $name"
    dict set names $name 1
  }
}
foreach port [all_outputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  puts $file "class output $name"
  dict set names $name 1
}
write_slacks $file placement $names

# global routes of the final netlist, as at the global route stage
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion
estimate_parasitics -global_routing
write_slacks $file global_route $names

# the flow's extraction of the routed wires, read into each corner
set spef [file join [file dirname $out] routed.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
write_slacks $file routed $names

close $file
file rename -force $out.new $out
