source [file join [file dirname [info script]] common.tcl]

set level [env_or LEVEL rro_top]
set run ${level}_power_report
set classes {flops clock_tree clock_gates buffers logic macros}
set minimum_coverage 98.0

# an error of the tool or of this script is a failure with its message
if {[catch {
if {[catch {read_flat_design $level tt} missing]} {
  unmeasured $run $missing
  finish $run
}
foreach item $missing {
  unmeasured ${run}_parasitics "no extraction $item"
}
if {$failures} {
  finish $run
}

# cells of this level, without the lanes' own
set lane_prefixes {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[regexp {^rro_lane(_|$)} [get_property $cell ref_name]]} {
    lappend lane_prefixes "[get_full_name $cell]/"
  }
}
set leaves {}
foreach cell [get_cells -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  set inside 0
  foreach prefix $lane_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    dict set leaves $name [get_property $cell ref_name]
  }
}

proc is_sequential {ref} {
  regexp {^(SDF|DFF|DH|SDH|ASYNC)} $ref
}

# clock network from every clock's source through combinational cells and
# clock gates, down to the clock pins of registers, memories and lanes
set clock_network {}
set queue {}
foreach clock [all_clocks] {
  lappend queue {*}[get_property $clock sources]
}
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -quiet -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $leaves $name] || [dict exists $clock_network $name]} {
      continue
    }
    dict set clock_network $name 1
    set ref [dict get $leaves $name]
    if {![is_sequential $ref] && ![string match fakeram* $ref]} {
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
set gates {}
dict for {name ref} $leaves {
  if {[string match ICG* $ref]} {
    dict set gates $name 1
  }
}

# class of every cell of this level
set repeater {^(hold|rebuffer|split|load_slew|max_cap|fanout|max_length|wire|input|output|port_buffer)}
set members {}
dict for {name ref} $leaves {
  set local [lindex [split $name "/."] end]
  if {[string match fakeram* $ref]} {
    set class macros
  } elseif {[string match ICG* $ref]} {
    set class clock_gates
  } elseif {[is_sequential $ref]} {
    set class flops
  } elseif {[dict exists $clock_network $name]} {
    set class clock_tree
  } elseif {[regexp {^(BUF|HB\d|DLY)} $ref] || ([regexp {^(INV|CKINV)} $ref] && [regexp $repeater $local])} {
    set class buffers
  } else {
    set class logic
  }
  dict lappend members $class $name
}

# summed power of cells, in watts
proc cells_power {names} {
  if {![llength $names]} {
    return 0.0
  }
  with_output_to_variable text {report_power -instances [get_cells $names] -digits 6 -format json}
  set values [regexp -all -inline {"total"\s*:\s*([-+.e0-9]+)} $text]
  if {[llength $values] != 2 * [llength $names]} {
    error "the power report lists [expr {[llength $values] / 2}] of [llength $names] cells"
  }
  set sum 0.0
  foreach {- value} $values {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

proc group_power {} {
  with_output_to_variable text {report_power -format json}
  set power {}
  foreach group {Total Macro} {
    set pattern [string map [list GROUP $group] {"GROUP"\s*:\s*\{[^\}]*"total"\s*:\s*([-+.e0-9]+)}]
    if {![regexp $pattern $text -> value]} {
      error "no $group power in the report"
    }
    dict set power $group $value
  }
  return $power
}

proc read_activity {file key} {
  global run minimum_coverage
  if {![file exists $file]} {
    unmeasured ${run}_$key "no activity $file"
    return 0
  }
  uplevel #0 [list source $file]
  set coverage [expr {$::activity_registers ? 100.0 * $::activity_matched / $::activity_registers : 0}]
  expect ${run}_${key}_coverage [expr {$coverage >= $minimum_coverage && $::activity_missing_ports == 0}] \
    [format "%d of %d registers (%.2f%%, at least %.0f%%) and %d input bits with %d missing from %s" \
      $::activity_matched $::activity_registers $coverage $minimum_coverage $::activity_ports \
      $::activity_missing_ports $file]
  return 1
}

# The tool carries activity through a clock gate as if its enable were
# independent of the clock, which the enable of a divided clock is not
# (clk_half came out at 1.5 times its simulated rate). Each gate's enable is
# therefore set still, high for the share of clock edges that the gate
# passed in the simulation, so that its output and the tree behind it toggle
# at the simulated rate.
proc annotate_gates {key} {
  global run gates
  set simulated {}
  foreach gate $::activity_gates {
    lassign $gate name toggles
    dict set simulated $name $toggles
  }
  dict for {gate toggles} $simulated {
    if {![dict exists $gates $gate]} {
      unmeasured ${run}_${key}_clock_gates "simulated clock gate $gate is not a clock gate of the netlist"
    }
  }
  set report {}
  foreach gate [dict keys $gates] {
    if {![dict exists $simulated $gate]} {
      unmeasured ${run}_${key}_clock_gates "clock gate $gate has no simulated output in the activity, so the clock behind it is unknown"
      continue
    }
    set output [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
    set enable [get_pins -quiet $gate/ENA]
    set clock_pin [get_pins -quiet $gate/CLK]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $output] != 1 || $enable eq "" || $clock_pin eq "" || ![llength $loads]} {
      unmeasured ${run}_${key}_clock_gates "clock gate $gate lacks a clock pin CLK, an enable pin ENA or a single output with loads"
      continue
    }
    set propagated [lindex [get_property $output activity] 0]
    set density [expr {[dict get $simulated $gate] / double($::activity_window_ps)}]
    set clock_rate [lindex [get_property $clock_pin activity] 0]
    set ratio [expr {$clock_rate > 0 ? min(1.0, $density * 1e12 / $clock_rate) : 0.0}]
    set_power_activity -pins $enable -density 0 -duty [format %.6f $ratio]
    set behind [lindex [get_property [lindex $loads 0] activity] 0]
    if {abs($behind - $density * 1e12) > 0.01 * max($behind, $density * 1e12, 1e6)} {
      unmeasured ${run}_${key}_clock_gates [format "the clock behind %s toggles %.4g times a second, not the %.4g of its simulated output" \
        $gate $behind [expr {$density * 1e12}]]
    }
    dict set report $gate [list $ratio $propagated [expr {$density * 1e12}] $behind]
  }
  return $report
}

# A clock port runs at its clock's rate in the analysis. Where the
# simulation ran it slower, as a lane behind a gate of the top would be,
# the level's own analysis can't follow, so that fails.
proc check_clock_ports {key} {
  global run
  if {![info exists ::activity_clocks]} {
    unmeasured ${run}_${key}_clock_ports "the activity has no clock ports"
    return
  }
  foreach entry $::activity_clocks {
    lassign $entry name toggles
    set port [get_ports -quiet $name]
    if {$port eq "" || ![llength [get_property $port clocks]]} {
      continue
    }
    set rate [lindex [get_property $port activity] 0]
    set simulated [expr {$toggles / double($::activity_window_ps) * 1e12}]
    expect ${run}_${key}_clock_ports [expr {abs($simulated - $rate) <= 0.01 * $rate}] \
      [format "clock port %s toggled %.4f times a ns in the simulation, %.4f in the analysis" $name [expr {$simulated * 1e-9}] [expr {$rate * 1e-9}]]
  }
}

proc class_power {} {
  global classes members
  set power {}
  foreach class $classes {
    dict set power $class [cells_power [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]]
  }
  return $power
}

proc print_gates {report} {
  if {![dict size $report]} {
    puts "clock activity: every clock net at its clock's rate from the constraints, as this level has no clock gates"
    return
  }
  puts "clock activity: clock nets at their clocks' rates up to each clock gate, and behind each gate the toggles that the simulation traced on its output (transitions per ns), set through the gate's enable:"
  dict for {gate detail} $report {
    lassign $detail ratio propagated simulated behind
    puts [format "  %s: %.3f of the clock's edges passed, %.4f simulated, %.4f behind it, against %.4f from the enable's own activity" \
      $gate $ratio [expr {$simulated * 1e-9}] [expr {$behind * 1e-9}] [expr {$propagated * 1e-9}]]
  }
}

proc print_table {title rows total} {
  puts $title
  puts [format "  %-34s %10s %7s" class mW %]
  foreach {label value} $rows {
    puts [format "  %-34s %10.2f %7.1f" $label [expr {$value * 1e3}] [expr {$total > 0 ? 100.0 * $value / $total : 0}]]
  }
  puts [format "  %-34s %10.2f %7.1f" total [expr {$total * 1e3}] 100.0]
  puts ""
}

# the recorded sign-off figure, for comparison
proc signoff_power {level} {
  set path [env_or SIGNOFF_RECORD runs/signoff.csv]
  if {[file exists $path]} {
    set file [open $path]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
      if {[regexp "^$level,power_mw,(\[-+.e0-9\]+)\$" $row -> value]} {
        return $value
      }
    }
  }
  unmeasured ${level}_power_report_signoff "no power_mw of $level in $path"
  return 0
}

set labels {flops flip-flops clock_tree "clock tree (cells and nets)" clock_gates "clock gates" \
  buffers "buffers (not clock)" logic logic macros "macros (Liberty)"}

if {$level eq "rro_lane"} {
  set activities [lsort [glob -nocomplain [env_or LANE_ACTIVITY_GLOB build/reports/power/lane_*_workload_activity.tcl]]]
  if {[llength $activities] != 8} {
    unmeasured $run "[llength $activities] lane activities, not 8"
    finish $run
  }
  set sums {}
  set results [open [env_or LANE_POWER build/reports/power/rro_lane_lanes.txt].new w]
  set totals {}
  foreach file $activities {
    regexp {lane_(\d+)_} [file tail $file] -> index
    if {![read_activity $file lane_$index]} {
      continue
    }
    check_clock_ports lane_$index
    set report [annotate_gates lane_$index]
    set power [class_power]
    set total 0.0
    foreach class $classes {
      set sum [expr {[dict exists $sums $class] ? [dict get $sums $class] : 0.0}]
      dict set sums $class [expr {$sum + [dict get $power $class] / 8.0}]
      set total [expr {$total + [dict get $power $class]}]
    }
    lappend totals u_lane_$index $total
    puts $results "lane u_lane_$index $total"
  }
  close $results
  if {$failures} {
    finish $run
  }
  file rename -force [env_or LANE_POWER build/reports/power/rro_lane_lanes.txt].new [env_or LANE_POWER build/reports/power/rro_lane_lanes.txt]
  print_gates $report
  set rows {}
  set mean 0.0
  foreach {class label} $labels {
    lappend rows $label [dict get $sums $class]
    set mean [expr {$mean + [dict get $sums $class]}]
  }
  puts ""
  print_table "rro_lane workload power at tt, mean of the eight lanes, each with its own simulated activity" $rows $mean
  foreach {lane total} $totals {
    puts [format "  %s %.3f mW" $lane [expr {$total * 1e3}]]
  }
  set signoff [signoff_power rro_lane]
  puts [format "figure  rro_lane_power: %.3f mW mean of eight lanes, %.3f to %.3f mW, recorded sign-off %.2f mW (%+.2f mW)" \
    [expr {$mean * 1e3}] [expr {[tcl::mathfunc::min {*}[dict values $totals]] * 1e3}] [expr {[tcl::mathfunc::max {*}[dict values $totals]] * 1e3}] \
    $signoff [expr {$mean * 1e3 - $signoff}]]
  finish $run
}

# the lanes, each from its own analysis
set lane_file [env_or LANE_POWER build/reports/power/rro_lane_lanes.txt]
set lanes {}
if {![file exists $lane_file]} {
  unmeasured ${run}_lanes "no lane results $lane_file"
} else {
  set file [open $lane_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^lane (u_lane_\d+) ([-+.e0-9]+)$} $line -> lane value] || ![string is double -strict $value]} {
      unmeasured ${run}_lanes "can't parse '$line' in $lane_file"
      continue
    }
    dict set lanes $lane $value
  }
  close $file
  if {[dict size $lanes] != 8} {
    unmeasured ${run}_lanes "[dict size $lanes] lanes in $lane_file, not 8"
  }
}

# Idle against workload as idle_power takes it, ahead of any activity set
# on a gate's output: every clock gate whose output did not toggle is held
# closed, the others open.
proc cell_share_power {} {
  set group [group_power]
  expr {[dict get $group Total] - [dict get $group Macro]}
}

set activity_files {}
foreach activity_run {workload idle} {
  dict set activity_files $activity_run [env_or [string toupper $activity_run]_ACTIVITY build/reports/power/${activity_run}_activity.tcl]
}
set shares {}
foreach activity_run {workload idle} {
  if {![read_activity [dict get $activity_files $activity_run] $activity_run]} {
    continue
  }
  set stopped {}
  foreach gate $activity_gates {
    lassign $gate instance toggles
    if {$toggles == 0} {
      lappend stopped [get_pins $instance/GCLK]
    }
  }
  if {[llength $stopped]} {
    set_case_analysis 0 $stopped
  }
  dict set shares $activity_run [cell_share_power]
  if {[llength $stopped]} {
    unset_case_analysis $stopped
  }
}
if {$failures} {
  finish $run
}

# workload by class, then idle again with each gate's output as simulated
read_activity [dict get $activity_files workload] workload
check_clock_ports workload
set report [annotate_gates workload]
set power [class_power]
set annotated_workload [cell_share_power]
read_activity [dict get $activity_files idle] idle
annotate_gates idle
set annotated_idle [cell_share_power]
if {$failures} {
  finish $run
}

set memories [llength [dict get $members macros]]
set fixed [expr {$memories * [env_or MACRO_FIXED_MW 3.0] * 1e-3}]
set lane_total [tcl::mathop::+ {*}[dict values $lanes]]
set rows {}
set total 0.0
foreach {class label} $labels {
  lappend rows $label [dict get $power $class]
  set total [expr {$total + [dict get $power $class]}]
}
lappend rows "macros (fixed, $memories x [env_or MACRO_FIXED_MW 3.0] mW)" $fixed "lanes (8, each its own analysis)" $lane_total
set total [expr {$total + $fixed + $lane_total}]
print_gates $report
puts ""
print_table "rro_top workload power at tt with the simulated activity, lanes and macros included" $rows $total
set signoff [signoff_power rro_top]
puts [format "figure  rro_top_power: %.2f mW, recorded sign-off %.2f mW (%+.2f mW)" [expr {$total * 1e3}] $signoff [expr {$total * 1e3 - $signoff}]]
puts [format "figure  rro_top_idle_share: idle %.2f mW is %.1f%% of the workload's %.2f mW in standard cells, lanes included, as idle_power takes it" \
  [expr {[dict get $shares idle] * 1e3}] [expr {100 * [dict get $shares idle] / [dict get $shares workload]}] \
  [expr {[dict get $shares workload] * 1e3}]]
puts [format "figure  rro_top_idle_share_simulated_gates: idle %.2f mW is %.1f%% of the workload's %.2f mW with each gate's output as simulated" \
  [expr {$annotated_idle * 1e3}] [expr {100 * $annotated_idle / $annotated_workload}] [expr {$annotated_workload * 1e3}]]
finish $run
} message]} {
  unmeasured $run "stopped: [lindex [split $message "\n"] 0]"
  finish $run
}
