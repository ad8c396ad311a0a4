# area that each class of the lane's clock gates adds: the gate itself and
# every cell whose outputs reach only gate enables, directly or through
# other such cells (enable registers and their superset logic)
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::microns / $::microns}
}

proc gate_class {name} {
  foreach {pattern class} {
    *u_seqmap.g_word* "received bitmap words"
    *u_key.g_word* "PN window words"
    *u_key.u_gate* "key slot registers"
    *u_counters* counters
    *u_release.u_reads* "read queue"
    *u_release.u_regions* "region queue"
    *u_release.u_releases* "release queue"
    *u_decisions* "decision queue"
    *u_input* "input queue"
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# classes that each cell's outputs serve; a cell is counted once all its
# loads are gate enables or counted cells
set serves [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set serves [$inst getName] [list [gate_class [$inst getName]]]
    lappend work $inst
  }
}
set gate_count [llength $work]

proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "ENA"} continue
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        lappend found [$source getInst]
      }
    }
  }
  return $found
}

proc load_classes {inst} {
  set classes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} { return "" }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set name [[$load getInst] getName]
      set master [[[$load getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$load getMTerm] getName] ne "ENA"} { return "" }
      } elseif {![dict exists $::serves $name] || [dict get $::serves $name] eq "gate"} {
        return ""
      }
      lappend classes {*}[dict get $::serves $name]
    }
  }
  lsort -unique $classes
}

while {[llength $work] > 0} {
  set work [lassign $work inst]
  foreach driver [drivers $inst] {
    set name [$driver getName]
    if {[dict exists $serves $name]} continue
    if {[string match ICG* [[$driver getMaster] getName]]} continue
    set classes [load_classes $driver]
    if {$classes ne ""} {
      dict set serves $name $classes
      lappend work $driver
    }
  }
}

set rows [dict create]
set total 0.0
dict for {name classes} $serves {
  set inst [$block findInst $name]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "shared by classes"}]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" :
    ([[$inst getMaster] isSequential] ? "registers" : "logic")}]
  dict incr rows "$class|$kind"
  if {![dict exists $rows "$class|area"]} { dict set rows "$class|area" 0.0 }
  dict set rows "$class|area" [expr {[dict get $rows "$class|area"] + [cell_area $inst]}]
  set total [expr {$total + [cell_area $inst]}]
}

set design_area 0.0
foreach inst [$block getInsts] {
  set design_area [expr {$design_area + [cell_area $inst]}]
}
set unknown [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [gate_class [$inst getName]] ne "other"} continue
  $inst getName
}]
if {$gate_count == 0 || [llength $unknown] > 0} {
  puts "FAIL  gate_area: $gate_count clock gates in $::env(ODB), [llength $unknown] of no class: [lrange $unknown 0 4]"
  exit 1
}
puts [format "%-22s %6s %9s %6s %9s" class gates registers logic "area um2"]
foreach class [lsort -unique [lmap key [dict keys $rows] {lindex [split $key |] 0}]] {
  set get {apply {{rows key} {expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}}}}
  puts [format "%-22s %6d %9d %6d %9.1f" $class [{*}$get $rows "$class|gates"] \
    [{*}$get $rows "$class|registers"] [{*}$get $rows "$class|logic"] [{*}$get $rows "$class|area"]]
}
puts [format "total: %.1f um2 of %.1f um2 (%.1f%%), %d gates" $total $design_area [expr {100.0 * $total / $design_area}] $gate_count]
