source [file join [file dirname [info script]] common.tcl]

set level [env_or LEVEL rro_top]
set run ${level}_idle_power

if {[catch {read_flat_design $level tt} missing]} {
  unmeasured $run $missing
  finish $run
}
foreach item $missing {
  unmeasured ${run}_parasitics "no extraction $item"
}

proc group_power {} {
  with_output_to_variable text {report_power -format json}
  set power {}
  foreach group {Total Macro Clock} {
    set pattern [string map [list GROUP $group] {"GROUP"\s*:\s*\{[^\}]*"total"\s*:\s*([-+.e0-9]+)}]
    if {![regexp $pattern $text -> value]} {
      error "no $group power in the report"
    }
    dict set power $group $value
  }
  return $power
}

proc cell_power {power} {
  expr {[dict get $power Total] - [dict get $power Macro]}
}

# Vectorless cross-check: idle with every data pin still and the core clock
# gate held closed, so that clk_core and all behind it stop, against 0.1
# transitions a cycle at every data pin.
set core_gate [get_property [get_clocks clk_core] sources]
if {$level eq "rro_top"} {
  set_case_analysis 0 $core_gate
  set_power_activity -global -activity 0 -duty 0
  set vectorless_idle [cell_power [group_power]]
  unset_case_analysis $core_gate
}
set_power_activity -global -activity 0.1 -duty 0.5
set vectorless_full [group_power]
unset_power_activity -global
puts [format "full load: %.2f mW in standard cells, %.2f mW in macros (vectorless, 0.1 transitions a cycle at every data pin)" \
  [expr {[cell_power $vectorless_full] * 1e3}] [expr {[dict get $vectorless_full Macro] * 1e3}]]

if {$level ne "rro_top"} {
  set full_cells [cell_power $vectorless_full]
  puts [format "figure  %s_clock_tree_share: %.1f%% of %.2f mW in the clock tree (vectorless)" $level \
    [expr {100 * [dict get $vectorless_full Clock] / $full_cells}] [expr {$full_cells * 1e3}]]
  finish $run
}
set vectorless_share [expr {100 * $vectorless_idle / [cell_power $vectorless_full]}]
expect ${run}_vectorless [expr {$vectorless_share <= 15}] [format "idle %.2f mW is %.1f%% of full load %.2f mW in standard cells at tt, limit 15%% (vectorless)" \
  [expr {$vectorless_idle * 1e3}] $vectorless_share [expr {[cell_power $vectorless_full] * 1e3}]]

# Simulated activity of the testbench's workload and idle runs, carried onto
# the registers, input ports and memory outputs of this netlist, from which
# the tool propagates it through the logic. A clock gate whose output did
# not toggle in the window is held closed, so that its clock stops as in the
# simulation.
set minimum_coverage 98.0
set simulated {}
foreach activity_run {workload idle} {
  set file [env_or [string toupper $activity_run]_ACTIVITY build/power/${activity_run}_activity.tcl]
  if {![file exists $file]} {
    unmeasured ${run}_$activity_run "no activity $file"
    continue
  }
  source $file
  set coverage [expr {$activity_registers ? 100.0 * $activity_matched / $activity_registers : 0}]
  expect ${run}_${activity_run}_coverage [expr {$coverage >= $minimum_coverage && $activity_missing_ports == 0}] \
    [format "%d of %d registers (%.2f%%, at least %.0f%%), %d input bits with %d missing and %d memory outputs annotated from %s%s" \
      $activity_matched $activity_registers $coverage $minimum_coverage $activity_ports $activity_missing_ports \
      $activity_macro_pins $file [expr {[llength $activity_missing] ? ", unmatched: [lrange $activity_missing 0 2]" : ""}]]
  with_output_to_variable text {report_activity_annotation}
  set counts {}
  foreach {- origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $text] {
    dict set counts $origin $count
  }
  puts [format "figure  %s_%s_annotation: %s pins set from the simulation, %s input pins, %s pins left to propagation" \
    $level $activity_run [dict get $counts user] [dict get $counts input] [dict get $counts unannotated]]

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
  set power [group_power]
  if {[llength $stopped]} {
    unset_case_analysis $stopped
  }
  dict set simulated $activity_run [cell_power $power]
  puts [format "figure  %s_%s: %.2f mW in standard cells, %.2f mW in macros over %.0f ns, clock gates held closed: %s" \
    $level $activity_run [expr {[cell_power $power] * 1e3}] [expr {[dict get $power Macro] * 1e3}] \
    [expr {$activity_window_ps / 1e3}] [expr {[llength $stopped] ? "[llength $stopped], [join [lmap pin [lrange $stopped 0 2] {get_full_name $pin}] {, }]" : "none"}]]
}

if {[dict size $simulated] == 2} {
  set idle [dict get $simulated idle]
  set full [dict get $simulated workload]
  set share [expr {100 * $idle / $full}]
  expect $run [expr {$full > 0 && $share <= 15}] [format "idle %.2f mW is %.1f%% of the workload's full load %.2f mW in standard cells at tt, limit 15%% (simulated activity)" \
    [expr {$idle * 1e3}] $share [expr {$full * 1e3}]]
}

finish $run
