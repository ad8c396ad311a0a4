source [file join [file dirname [info script]] sizes.tcl]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $microns}]
set core_right [expr {double([$core xMax]) / $microns}]
set core_bottom [expr {double([$core yMin]) / $microns}]
set core_top [expr {double([$core yMax]) / $microns}]
set center_x [expr {($core_left + $core_right) / 2}]

lassign [lane_and_memory_masters $block] lane_master memory_master
lassign [master_size $lane_master] lane_width lane_height
lassign [master_size $memory_master] memory_width memory_height
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    lappend lanes [$inst getName]
  } elseif {[$inst getMaster] eq $memory_master} {
    lappend memories [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set memories [lsort -dictionary $memories]

# lanes 0 to 3 on the north row with pins facing south, lanes 4 to 7
# mirrored on the south row with pins facing north
set outer_channel $::sizes(outer_channel)
set east_x [expr {$center_x + $::sizes(channel) / 2}]
set west_x [expr {$center_x - $::sizes(channel) / 2 - $lane_width}]
set column_x [list [expr {$west_x - $outer_channel - $lane_width}] $west_x $east_x [expr {$east_x + $lane_width + $outer_channel}]]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set name [lindex $lanes $index]
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $lane_height}]] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
  }
}

# each store pair faces one channel: descriptor macro (g_macro 2p) mirrored
# on the west, PN macro (2p + 1) on the east, a bank's two pairs in one stack
# row. Groups follow the bank number alone, since the bank is (spread + lane) mod 8
# and every lane uses every bank alike
set halo $::sizes(memory_halo)
set pair_width [expr {2 * $memory_width + $::sizes(pair_channel) + 2 * $halo}]
set group_width [expr {4 * $pair_width}]
set stack_height [expr {2 * ($memory_height + 2 * $halo)}]
set band_bottom [expr {$core_bottom + [lane_row_height $lane_master]}]
set band_top [expr {$core_top - [lane_row_height $lane_master]}]
set stack_bottom [expr {($band_bottom + $band_top - $stack_height) / 2}]
set west_left [expr {$center_x - $::sizes(center_gap) / 2 - $group_width}]
set group_left [list $west_left [expr {$center_x + $::sizes(center_gap) / 2}]]
set slots {}
foreach name $memories {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_macro\\?\[(\d+)\\?\]} $name -> bank macro] || $bank > 7 || $macro > 3} {
    error "memory $name is no macro of the eight banks of two pairs"
  }
  set pair [expr {$macro / 2}]
  set column [expr {2 * ($bank % 2) + $pair}]
  set stack_row [expr {($bank / 2) % 2}]
  set x [expr {[lindex $group_left [expr {$bank / 4}]] + $column * $pair_width + $halo}]
  set y [expr {$stack_bottom + $halo + $stack_row * ($memory_height + 2 * $halo)}]
  if {$macro % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$x + $memory_width + $::sizes(pair_channel)}] $y] -orientation R0
  }
  lappend slots "$bank $macro"
}
if {[llength [lsort -unique $slots]] != 32} {
  error "[llength [lsort -unique $slots]] memories placed, the store has 32"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
