set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

# a core at no more than 68% starting utilization, snapped to 1.08 um so that
# the eight copies at the top sit on rows and tracks in either orientation.
# The height stays at release 1.1's 74.52 um, since the die height follows
# the lane rows and the die goal leaves it no room; the width takes the lane
# rows' spare width beside the memory groups, with outer channels of 3.24 um
set width 96.120
set height 74.520
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)
puts [format "floorplan: %.0f um2 of cells, core %.3f x %.3f um, %.1f%% starting utilization" \
  $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}]]
