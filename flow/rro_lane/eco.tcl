source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# scan_en is held at 0, and the flow's timing then gives its tree no slew,
# so no repair saw that the clock gates' test enables at the far end of some
# leaves reach 350 ps against 320 on the extracted wires; the sign-off checks
# them all the same. Each net with a pin over nine tenths of its limit gets
# its driver in the fastest flavor, which has the same footprint, so no cell
# moves and no wire changes
unset_case_analysis [get_ports scan_en]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
set_max_transition 288 [current_design]

proc slew_violators {} {
  set pins {}
  set path $::env(RESULTS_DIR)/5_route_eco_slew.txt
  report_check_types -max_slew -violators > $path
  set file [open $path]
  set report [read $file]
  close $file
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set swapped {}
foreach pin [slew_violators] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $swapped $name]} continue
  set faster [regsub {_(R|L)$} $master _SL]
  if {$faster eq $master} {
    puts "FAIL  lane_slew_eco: $pin is over nine tenths of its slew limit behind $name, already $master"
    exit 1
  }
  replace_cell $name $faster
  dict set swapped $name "$master $faster"
  puts "swapped $name $master -> $faster for $pin"
}

set left [slew_violators]
if {[llength $left] > 0} {
  puts "FAIL  lane_slew_eco: [llength $left] pins still over nine tenths of their slew limit: [lrange $left 0 4]"
  exit 1
}
puts "lane slew ECO: [dict size $swapped] drivers swapped to the fastest flavor"

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
