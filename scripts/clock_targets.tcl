source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [env_or MODE func]
set def [env_or DEF build/$level/final/$level.def]
set sdc [env_or SDC constraints/$level.$mode.sdc]
set spef [env_or SPEF build/$level/final/$level.spef]
set run ${level}_${corner}_$mode

# design
read_cell_views $corner
if {$level eq "rro_top"} {
  read_memory_views
  read_lane_views $corner
}
if {![file exists $def]} {
  unmeasured $run "no layout $def"
  finish $run
}
read_def $def

# parasitics
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no extraction at $spef"
}

# constraints, with every clock-path transition limit kept aside
set slew_limits {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
  global slew_limits
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $words] == 2} {
    lassign $words value objects
    foreach clock [get_clocks $objects] {
      dict set slew_limits [get_full_name $clock] $value
    }
  }
  set_max_transition_sdc {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The derates are taken off, so that skew and insertion delay are the tree's
# own at this corner. On-chip variation stays in the slack of the timing runs.
unset_timing_derate

source [file join [file dirname [info script]] tree_path.tcl]

# clock arrival at every register, early and late, by clock
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_full_name $clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rro_lane"} {
    set lib build/rro_lane/rro_lane_$corner.lib
    set early [expr {$early + [tree_path_delay $lib min [get_property $pin slew_min_rise]]}]
    set late [expr {$late + [tree_path_delay $lib max [get_property $pin slew_max_rise]]}]
  }
  dict set sinks [get_full_name $cell] [list $clock $early $late [get_full_name $pin]]
}
puts "registers: [dict size $sinks] clocked, $unclocked with no single clock"

proc spread {cells} {
  global sinks
  set first [lindex $cells 0]
  lassign [dict get $sinks $first] clock low high
  set earliest $first
  set latest $first
  foreach cell $cells {
    lassign [dict get $sinks $cell] clock early late
    if {$early < $low} {
      set low $early
      set earliest $cell
    }
    if {$late > $high} {
      set high $late
      set latest $cell
    }
  }
  list $low $high $earliest $latest
}

# skew within each clock and insertion delay
set insertion_limits {clk_core 650 clk_half 760 clk_qtr 760}
set by_clock {}
dict for {cell sink} $sinks {
  dict lappend by_clock [lindex $sink 0] $cell
}
if {$mode eq "func"} {
  if {![dict size $by_clock]} {
    unmeasured ${run}_clocks "no register has a clock in $sdc"
  }
  dict for {clock cells} $by_clock {
    lassign [spread $cells] low high earliest latest
    expect ${run}_skew_$clock [expr {$high - $low <= 120}] \
      [format "%.1f ps skew within %s over %d registers (%s %.1f, %s %.1f), limit 120 ps" \
         [expr {$high - $low}] $clock [llength $cells] $earliest $low $latest $high]
    if {[dict exists $insertion_limits $clock]} {
      set limit [dict get $insertion_limits $clock]
      expect ${run}_insertion_$clock [expr {$high <= $limit}] \
        [format "%.1f ps insertion delay of %s at %s, limit %d ps" $high $clock $latest $limit]
    }
  }
}

# Crossing registers are found path by path. The capture side is every
# endpoint of a path between the two clocks, the launch side every register
# that starts one, each asked for alone.
proc register_of {pin} {
  global sinks
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [dict exists $sinks [get_full_name $cell]]} {
    return [get_full_name $cell]
  }
  return ""
}

proc captures {from to} {
  set found {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set cell [register_of [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

proc launches {from to} {
  global sinks by_clock
  set found {}
  foreach cell [dict get $by_clock $from] {
    set pin [get_pins [lindex [dict get $sinks $cell] 3]]
    if {[llength [find_timing_paths -from $pin -to [get_clocks $to] -path_delay max -group_path_count 1]]} {
      lappend found $cell
    }
  }
  return $found
}

if {$mode eq "func" && [dict exists $by_clock clk_core]} {
  foreach divided {clk_half clk_qtr} {
    if {![dict exists $by_clock $divided]} continue
    set core_side [lsort -unique [concat [captures $divided clk_core] [launches clk_core $divided]]]
    set divided_side [lsort -unique [concat [captures clk_core $divided] [launches $divided clk_core]]]
    if {![llength $core_side] || ![llength $divided_side]} {
      unmeasured ${run}_crossing_$divided "no path between clk_core and $divided"
      continue
    }
    lassign [spread $core_side] core_low core_high core_earliest core_latest
    lassign [spread $divided_side] divided_low divided_high divided_earliest divided_latest
    if {$core_high - $divided_low >= $divided_high - $core_low} {
      set skew [expr {$core_high - $divided_low}]
      set pair "$core_latest [format %.1f $core_high], $divided_earliest [format %.1f $divided_low]"
    } else {
      set skew [expr {$divided_high - $core_low}]
      set pair "$divided_latest [format %.1f $divided_high], $core_earliest [format %.1f $core_low]"
    }
    expect ${run}_crossing_$divided [expr {$skew <= 120}] \
      [format "%.1f ps skew between clk_core and %s over %d and %d crossing registers (%s), limit 120 ps" \
         $skew $divided [llength $core_side] [llength $divided_side] $pair]
  }
}

# slew at every pin of the clock tree
if {![dict size $slew_limits]} {
  puts "note: $sdc sets no transition limit on clock paths"
} else {
  set worst {}
  foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    foreach clock [get_property $pin clocks] {
      set clock [get_full_name $clock]
      if {![dict exists $slew_limits $clock]} continue
      set slew [get_property $pin slew_max]
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew [get_full_name $pin]]
      }
    }
  }
  dict for {clock limit} $slew_limits {
    if {![dict exists $worst $clock]} {
      unmeasured ${run}_clock_slew_$clock "no pin of the $clock tree found"
      continue
    }
    lassign [dict get $worst $clock] slew pin
    expect ${run}_clock_slew_$clock [expr {$slew <= $limit}] \
      [format "%.1f ps slew at %s on the %s tree, limit %s ps" $slew $pin $clock $limit]
  }
}

finish $run
