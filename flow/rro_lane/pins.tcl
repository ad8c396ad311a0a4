# every lane pin faces the band on the south edge, in groups that follow
# the band from west to east: records from the dispatcher, configuration,
# decisions, status, releases and their checks toward the merger
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $microns}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
  }
  return $names
}

proc edge_span {width from to} {
  format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]
}

# decisions at the middle of the edge, so that over eight lanes they center
# on the die center, where the top keeps its decision mux
set groups {
  {0.02 0.06 {scan_in* test_mode scan_en}}
  {0.07 0.31 {rec_*}}
  {0.32 0.45 {cfg_*}}
  {0.46 0.54 {dec_*}}
  {0.55 0.72 {sts_* tick idle clk rst_n}}
  {0.94 0.98 {scan_out*}}
}
set placed {}
foreach group $groups {
  lassign $group from to patterns
  set names [port_names $patterns]
  set_io_pin_constraint -region [edge_span $width $from $to] -pin_names $names
  lappend placed {*}$names
}

# releases toward the merger, each check pulse beside rel_done
set releases [port_names {rel_valid rel_ready rel_done chk_valid chk_slot chk_gen chk_replay rel_status* rel_sn*}]
set_io_pin_constraint -region [edge_span $width 0.73 0.93] -pin_names $releases -group -order
lappend placed {*}$releases

set loose {}
foreach name [port_names *] {
  if {$name ni $placed && [[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
    lappend loose $name
  }
}
if {[llength $loose] > 0} {
  error "lane pins in no group: $loose"
}

# every pin keeps the place that the groups gave it in the lane of run rro_lane_mends, so that the
# lane's abstract, and with it the top's layout, does not move with each lane layout
source [file join [file dirname [info script]] pin_positions.tcl]

set unplaced {}
foreach name $placed {
  if {[[$block findBTerm $name] getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "lane pins without a position: $unplaced"
}
