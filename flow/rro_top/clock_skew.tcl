# The top's skew within clk_core, mended on the routed database by flavor
# swaps alone, in a session with the slow corner only.
#
# The tree builder leaves the memories' clock pins early: two buffers lie
# behind each pair's macro gate, against three levels behind the gates of the
# read registers and the merger's drop buffer, and the extracted wires' early
# side takes the memories about 33 ps earlier than their late side. Making
# the memories later costs hold buffers on their inputs, which hold 8 to 30 ps
# at FF, so the late sinks are made earlier instead. Every clock buffer or
# gate whose whole fanout is late gets the fastest flavor, which has the same
# footprint, so no cell moves and no wire changes. A sink over the cap takes
# the highest cell above it whose fanout holds no sink more than ALLOW under
# the cap, so that no early sink moves and the earliest stays where it is.
# The ECO stage after this one repairs the hold that the earlier clocks take.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. scripts tree_path.tcl]

# skew goal under the 120 ps target, with room for the ECO's repair and the
# final extraction after fill
set goal 108.0
set limit 120.0
# a lower limit stands in for a tree that the swaps can't mend, to see the
# stage fail (make skew-bad-rro_top)
if {[info exists ::env(SKEW_BAD_LIMIT)]} {
  set limit $::env(SKEW_BAD_LIMIT)
}
set allow 6.0
set lane_lib $::env(LANE_LIB)
set out $::env(OUT)/clock_skew.txt

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_skew.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_skew.spef
}
# the tree's own skew at this corner, as the clock-target script measures it
unset_timing_derate

# early and late arrival at every register clock pin of one clock; a lane's
# pin carries its insertion delay behind it
proc sinks_of {clock} {
  global lane_lib
  set rows {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rro_lane"} {
      set early [expr {$early + [tree_path_delay $lane_lib min [get_property $pin slew_min_rise]]}]
      set late [expr {$late + [tree_path_delay $lane_lib max [get_property $pin slew_max_rise]]}]
    }
    lappend rows [list $early $late [get_full_name $pin]]
  }
  return $rows
}

proc spread {rows} {
  set low [lindex [lsort -real -index 0 $rows] 0]
  set high [lindex [lsort -real -index 1 $rows] end]
  list [expr {[lindex $high 1] - [lindex $low 0]}] [lindex $low 0] [lindex $low 2] [lindex $high 1] [lindex $high 2]
}

proc describe {rows} {
  lassign [spread $rows] skew low early high late
  format "%.1f ps (%s %.1f, %s %.1f)" $skew $early $low $late $high
}

# the buffers and gates above a clock pin, nearest first
proc tree_cells {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} break
    lappend cells [get_full_name $cell]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(A|CLK)$} [get_full_name $input]]} {
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $cells
}

set file [open $out w]
set failed 0
foreach clock_object [all_clocks] {
  set clock [get_full_name $clock_object]
  set rows [sinks_of $clock]
  if {![llength $rows]} continue
  lassign [spread $rows] skew low
  puts $file "$clock before: [describe $rows]"
  if {$skew <= $goal} continue
  set cap [expr {$low + $goal}]
  set paths {}
  foreach row $rows {
    dict set paths [lindex $row 2] [tree_cells [lindex $row 2]]
  }
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    set cone_late {}
    foreach row $rows {
      lassign $row early late pin
      foreach cell [dict get $paths $pin] {
        if {![dict exists $cone_late $cell] || $late < [dict get $cone_late $cell]} {
          dict set cone_late $cell $late
        }
      }
    }
    set picks {}
    foreach row $rows {
      lassign $row early late pin
      if {$late <= $cap} continue
      set pick ""
      foreach cell [dict get $paths $pin] {
        if {[dict get $cone_late $cell] <= $cap - $allow} break
        if {![string match *_SL [get_property [get_cells $cell] ref_name]]} {
          set pick $cell
        }
      }
      if {$pick ne ""} {
        dict set picks $pick 1
      }
    }
    if {![dict size $picks]} break
    foreach cell [dict keys $picks] {
      set master [get_property [get_cells $cell] ref_name]
      set faster [regsub {_(R|L)$} $master _SL]
      replace_cell $cell $faster
      puts $file "round $round: $cell $master -> $faster"
      incr swapped
    }
    set rows [sinks_of $clock]
    puts $file "$clock after round $round: [describe $rows]"
  }
  lassign [spread $rows] skew
  puts $file "$clock after: [describe $rows], $swapped cells swapped"
  if {$skew > $limit} {
    puts "FAIL  clock_skew: $clock keeps [describe $rows] over $limit ps"
    set failed 1
  }
}
close $file
if {$failed} {
  exit 1
}
puts "clock skew: see $out"

# test enables of the clock gates
# scan_en is held at 0, so the flow's timing gives its buffer tree no slew, and
# the sign-off found six gates of the merger at 337 ps against 320. As in the
# lane's ECO, each net with a pin over nine tenths of its limit gets its driver
# in the fastest flavor, which has the same footprint
set_max_transition 288 [current_design]

proc slew_violators {} {
  set pins {}
  set path $::env(RESULTS_DIR)/5_route_skew_slew.txt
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

# a pin over the mark with scan_en held as well, whose driver is already in
# the fastest flavor, lies on a data net, which the ECO and the sign-off time
# against its own limit, so it is only listed
set held_violators [slew_violators]
unset_case_analysis [get_ports scan_en]

set swapped {}
set data_pins {}
foreach pin [slew_violators] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $swapped $name]} continue
  set faster [regsub {_(R|L)$} $master _SL]
  if {$faster eq $master && $pin in $held_violators} {
    lappend data_pins $pin
    continue
  }
  if {$faster eq $master} {
    puts "FAIL  top_slew: $pin is over nine tenths of its slew limit behind $name, already $master"
    exit 1
  }
  replace_cell $name $faster
  dict set swapped $name "$master $faster"
  puts "swapped $name $master -> $faster for $pin"
}
set left {}
foreach pin [slew_violators] {
  if {$pin ni $data_pins} {
    lappend left $pin
  }
}
foreach pin $data_pins {
  puts "over nine tenths on a data net: $pin"
}
if {[llength $left] > 0} {
  puts "FAIL  top_slew: [llength $left] pins still over nine tenths of their slew limit: [lrange $left 0 4]"
  exit 1
}
puts "top slew: [dict size $swapped] drivers swapped to the fastest flavor"
orfs_write_db $::env(RESULTS_DIR)/5_route_skew.odb
