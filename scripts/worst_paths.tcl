# The ten worst setup and hold paths of one level at one corner, from the
# routed netlist with its extracted parasitics, flat across the lanes at the
# top. A report for the run records, not a check: it fails only when it
# can't read the design or finds fewer paths than it lists.
source [file join [file dirname [info script]] common.tcl]

set level [env_or LEVEL rro_top]
set corner $::env(CORNER)
set count [env_or COUNT 10]

if {[catch {read_flat_design $level $corner} missing]} {
  puts "FAIL  ${level}_worst_paths_$corner: $missing"
  exit 1
}
if {[llength $missing]} {
  puts "FAIL  ${level}_worst_paths_$corner: no extraction $missing"
  exit 1
}
# scan_en is 0 in func, as the sign-off configuration holds it; at the top
# the lanes' scan inputs then reach only SI pins (the flat-timing script
# shows that before it holds them)
set_case_analysis 0 [get_ports scan_en]
if {$level eq "rro_top"} {
  set_case_analysis 0 [get_pins u_lane_*/scan_in*]
}

# at the top the lanes' own paths repeat eight times, so the top also lists
# the worst paths that do not start and end inside one lane
proc inside_one_lane {start end} {
  return [expr {[regexp {^(u_lane_[0-9]+)/} $start -> a] && [regexp {^(u_lane_[0-9]+)/} $end -> b] && $a eq $b}]
}

proc print_rows {title rows count} {
  if {[llength $rows] < $count} {
    puts "FAIL  $title: [llength $rows] paths, $count wanted"
    exit 1
  }
  puts "$title: the $count worst endpoints (slack in ps, startpoint, endpoint)"
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts [format "  %7.1f  %s -> %s" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
  }
}

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  print_rows "$level $corner $check" $rows $count
  if {$level eq "rro_top"} {
    set outside {}
    foreach row $rows {
      if {![inside_one_lane [lindex $row 1] [lindex $row 2]]} {
        lappend outside $row
      }
    }
    print_rows "$level $corner $check, not inside one lane" $outside $count
  }
}
# the worst path into the clock gates' enables, whose clock pin arrives one
# tree level ahead of the flops behind them
set enables {}
foreach pin [get_pins -hierarchical */ENA] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend enables $pin
  }
}
if {![llength $enables]} {
  puts "FAIL  ${level}_worst_paths_$corner: no clock gate enable found"
  exit 1
}
foreach {check side} {setup max hold min} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -to $enables -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  print_rows "$level $corner $check into [llength $enables] clock gate enables" $rows 1
}
exit 0
