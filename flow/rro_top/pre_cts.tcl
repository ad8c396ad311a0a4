source [file join [file dirname [info script]] .. pre_cts.tcl]

# memories off the tree
# The tree builder hangs memory clock pins on one macro tree with the
# lanes, which clocks them far from the registers beside them. Take them
# off here, and the post hook puts each one on the tree of its own wrapper's
# register nearest its clock pin
set block [ord::get_db_block]
set wrapper_registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [regexp {^(.*\.u_sram\.)[^.]+$} [$inst getName] -> wrapper]} {
    dict lappend wrapper_registers $wrapper $inst
  }
}
set ::memory_clock_registers {}
set gated_memories 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$memory findITerm clk]

  # a memory behind its pair's clock gate stays there, and the gate is a sink of the tree
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    incr gated_memories
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set wrapper [string range [$memory getName] 0 [string last . [$memory getName]]]
  if {![dict exists $wrapper_registers $wrapper]} {
    error "no register in the wrapper of [$memory getName]"
  }
  set nearest ""
  set best 0
  foreach inst [dict get $wrapper_registers $wrapper] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  lappend ::memory_clock_registers [$memory getName] [$nearest getName]
  $pin disconnect
}
puts "clock tree: [expr {[llength $::memory_clock_registers] / 2}] memory clock pins held off the tree, $gated_memories behind pair clock gates"
