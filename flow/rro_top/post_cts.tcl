# memories onto the tree of their own wrapper's registers
# Each memory clock pin takes a buffer of its own beside the pin, driven
# from the net that feeds the leaf buffer of the wrapper register nearest
# the pin. The buffer is a copy of that leaf buffer, so the memory is
# clocked at the level of its registers, and the leaf net keeps the load
# that the tree builder sized it for: a memory clock pin weighs about as
# much as forty register clock pins
set block [ord::get_db_block]
set index 0
foreach {memory register} $::memory_clock_registers {
  set memory_inst [$block findInst $memory]
  set leaf [[[$block findInst $register] findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver eq ""} {
    error "no driver on the clock net [$leaf getName] of $register"
  }
  set master [$leaf_driver getMaster]
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
  }
  if {$feed eq ""} {
    error "no input net on the leaf buffer [$leaf_driver getName]"
  }

  set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    set signal [$mterm getSigType]
    if {$signal ne "SIGNAL" && $signal ne "CLOCK"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $feed
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  [$memory_inst findITerm clk] connect $net

  # beside the pin, on the channel side of the memory
  set pin [$memory_inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$memory_inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x + 1000}]
  } else {
    set x [expr {$pin_x - 1000 - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
puts "clock tree: $index memory clock buffers beside their memories"

# chains again, now that the leaves are known, ahead of hold repair
source [file join [file dirname [info script]] .. scan_restitch.tcl]

source [file join [file dirname [info script]] .. post_cts.tcl]

# hold classes that need more than the stage's margin
source [file join [file dirname [info script]] hold_classes.tcl]
repair_hold_classes {memory 12 ports 20 scan 12 lane 15}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree figures at each corner, with the lanes' own insertion delay
foreach corner $::env(CORNERS) {
  report_clock_latency -include_internal_latency -corner $corner -digits 1
  report_clock_skew -setup -include_internal_latency -corner $corner -digits 1
}
