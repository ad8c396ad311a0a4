source [file join [file dirname [info script]] sizes.tcl]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

lassign [lane_and_memory_masters $block] lane_master memory_master
lassign [master_size $lane_master] lane_width lane_height
lassign [master_size $memory_master] memory_width memory_height
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  }
}

# lane rows, four lanes a row
set lane_row [expr {4 * $lane_width + $::sizes(channel) + 2 * $::sizes(outer_channel)}]

# band: each bank group is two rows of four facing memory pairs
set pair_width [expr {2 * $memory_width + $::sizes(pair_channel) + 2 * $::sizes(memory_halo)}]
set group_width [expr {4 * $pair_width}]
set stack_height [expr {2 * ($memory_height + 2 * $::sizes(memory_halo))}]
set logic_area [expr {$cell_area / $::sizes(band_utilization)}]
set memory_area [expr {2 * $group_width * $stack_height}]
set core_width [expr {max($lane_row, 2 * $group_width + $::sizes(center_gap) + 2 * $::sizes(edge_gap))}]
set band_height [expr {max($stack_height + 10.8, ($logic_area + $memory_area) / $core_width)}]

# snap to rows and sites
set band_height [expr {ceil($band_height / $::sizes(row)) * $::sizes(row)}]
set core_width [expr {ceil($core_width / 0.216) * 0.216}]
set core_height [expr {2 * [lane_row_height $lane_master] + $band_height}]

set margin $::sizes(margin)
set die_width [expr {2 * $margin + $core_width}]
set die_height [expr {2 * $margin + $core_height}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
puts [format "floorplan: lane %.2f x %.2f um, band %.2f um high, die %.2f x %.2f um" \
  $lane_width $lane_height $band_height $die_width $die_height]
