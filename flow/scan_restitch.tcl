set block [ord::get_db_block]

proc restitch_by_y {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay < $by ? -1 : $ay > $by ? 1 : $ax < $bx ? -1 : $ax > $bx ? 1 : 0}
}

# setup repair may drive a scan input, or a scan output, through a pair of inverters
proc restitch_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc restitch_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc restitch_output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $iterm connect $net
  }
  return $net
}

# chains as they stand: the lanes' segments, the top's registers in order,
# and the pin or port that takes the last register's output
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head $net
  set registers {}
  set segments 0
  set tail ""
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && $tail eq ""} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        set tail $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend registers $inst
        set nets [list [restitch_output_net $block $inst QN "scan_${index}_[$inst getName]"]]
        break
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        set head [[$inst findITerm "scan_out\[$bit\]"] getNet]
        incr segments
        set nets [list $head]
        break
      } elseif {[restitch_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$tail eq "" || [llength $registers] == 0} {
    error "scan restitch: chain $index does not run from scan_in to scan_out through top registers"
  }
  set port_x [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
  lappend chains [list $index $head $registers $segments $port_x]
}

set chains [lsort -integer -index 4 $chains]

# the load on the last register's output that leads to the port, through
# the port's own buffers
set tails {}
foreach chain $chains {
  lassign $chain index head registers
  set last_net [[[lindex $registers end] findITerm QN] getNet]
  set port [$block findBTerm "scan_out\[$index\]"]
  set load $port
  set net [$port getNet]
  while {$net ne $last_net} {
    # Stop where the way to the port shares a net with other loads. Moving
    # a buffer above that point would hand those loads the new last register
    set sharing [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sharing }
    }
    if {$sharing > 1} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![restitch_repeater $driver]} {
      error "scan restitch: scan_out\[$index\] is not driven from the last register of its chain"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        set net [$iterm getNet]
      }
    }
  }
  lappend tails $load
}

# Leaf groups: registers on one clock net, ordered along the die as the
# first stitch was, then cut into chains of the lengths they had, so that
# the balance holds and a chain leaves a leaf only at a cut or at the end
# of the leaf's registers
set groups [dict create]
set counts {}
foreach chain $chains {
  lassign $chain index head registers
  lappend counts [llength $registers]
  foreach inst $registers {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set leaves {}
dict for {name members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lappend leaves [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
}
set order [lsort -integer -index 1 $leaves]

# each chain runs up its strip and back down it, leaf by leaf
set leaf_index 0
set leaf_rest {}
set new_chains {}
foreach count $counts chain $chains {
  set strip {}
  set need $count
  while {$need > 0} {
    if {[llength $leaf_rest] == 0} {
      set leaf [lindex $order $leaf_index]
      incr leaf_index
      set leaf_rest [lindex $leaf 3]
    }
    set take [lrange $leaf_rest 0 [expr {$need - 1}]]
    set leaf_rest [lrange $leaf_rest $need end]
    set sum_x 0
    set sum_y 0
    foreach inst $take {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend strip [list $take [expr {$sum_x / [llength $take]}] [expr {$sum_y / [llength $take]}]]
    incr need -[llength $take]
  }
  set half [expr {[llength $strip] / 2}]
  set by_x [lsort -integer -index 1 $strip]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set parts {}
  foreach part $up {
    lappend parts [list [lsort -command restitch_by_y [lindex $part 0]]]
  }
  foreach part $down {
    lappend parts [list [lsort -decreasing -command restitch_by_y [lindex $part 0]]]
  }

  # The scan_out port is timed on the core clock, so the chain ends with
  # the leaf nearest the port and, within it, on its register nearest the
  # port. This costs one more crossing at most
  lassign [restitch_center [[$block findBTerm "scan_out\[[lindex $chain 0]\]"] getBBox]] port_x port_y
  set nearest 0
  set best -1
  for {set position 0} {$position < [llength $parts]} {incr position} {
    set distance [restitch_distance [lindex $parts $position 0 0] $port_x $port_y]
    foreach inst [lindex $parts $position 0] {
      set distance [expr {min($distance, [restitch_distance $inst $port_x $port_y])}]
    }
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $position
    }
  }
  set last [lindex $parts $nearest 0]
  set parts [lreplace $parts $nearest $nearest]
  set ranked {}
  foreach inst $last {
    lappend ranked [list $inst [restitch_distance $inst $port_x $port_y]]
  }
  lappend parts [list [lmap entry [lsort -integer -decreasing -index 1 $ranked] {lindex $entry 0}]]

  set sequence {}
  foreach part $parts {
    lappend sequence {*}[lindex $part 0]
  }
  lappend new_chains $sequence
}

# a chain must not end on the first stage of a synchronizer
set checked {}
foreach sequence $new_chains {
  if {[string match -nocase *sync* [[lindex $sequence end] getName]]} {
    set sequence [linsert [lrange $sequence 0 end-1] end-1 [lindex $sequence end]]
  }
  lappend checked $sequence
}
set new_chains $checked

proc restitch_crossings {chains} {
  set crossings 0
  foreach sequence $chains {
    set previous ""
    foreach inst $sequence {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings
      }
      set previous $leaf
    }
  }
  return $crossings
}
set old_chains [lmap chain $chains {lindex $chain 2}]
set before [restitch_crossings $old_chains]

# take the chains apart
set freed {}
foreach sequence $old_chains {
  foreach inst $sequence {
    set iterm [$inst findITerm SI]
    lappend freed [$iterm getNet]
    $iterm disconnect
  }
}
# a port buffer is held against repair only, so free it while its input moves
set held {}
foreach load $tails {
  lappend freed [$load getNet]
  if {![string match *dbBTerm* $load] && [[$load getInst] isDoNotTouch]} {
    [$load getInst] setDoNotTouch 0
    lappend held [$load getInst]
  }
  $load disconnect
}

# and join them again
foreach chain $chains sequence $new_chains load $tails {
  lassign $chain index head registers
  set previous $head
  foreach inst $sequence {
    [$inst findITerm SI] connect $previous
    set previous [restitch_output_net $block $inst QN "scan_${index}_[$inst getName]"]
  }
  set port_name "scan_out\[$index\]"
  $load connect $previous
  if {[string match *dbBTerm* $load] && [$previous getName] ne $port_name} {
    set stray [$block findNet $port_name]
    if {$stray ne "NULL"} {
      $stray rename "inner_scan_out_$index"
    }
    $previous rename $port_name
  }
}

foreach inst $held {
  $inst setDoNotTouch 1
}

# buffers that served only the old order
set removed 0
while {[llength $freed] > 0} {
  set freed [lassign $freed net]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![restitch_repeater $driver] || [$driver isDoNotTouch]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend freed [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

set after [restitch_crossings $new_chains]
puts "scan restitch: $before leaf crossings before, $after after; $removed buffers of the old order removed"

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains sequence $new_chains {
  lassign $chain index head registers segments
  puts $file [format "chain %2d: %5d registers, %d block chains" $index [llength $sequence] $segments]
}
close $file
