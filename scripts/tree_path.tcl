# The lane's abstract carries its insertion delay as clock-tree-path tables,
# which the latency at its pin must include to compare with the top's registers.
proc tree_path_delay {lib side slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern [string map [list SIDE $side] {timing_type\s*:\s*"?SIDE_clock_tree_path"?\s*;\s*cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
  if {![regexp $pattern $text -> template values]} {
    error "no $side clock-tree path in $lib"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*"?TEMPLATE"?\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set low [lindex $slews $i-1]
      set low_delay [lindex $delays $i-1]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {$low_delay + $share * ([lindex $delays $i] - $low_delay)}]
    }
  }
}

