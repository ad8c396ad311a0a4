set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}

# a core at no more than 68% starting utilization, snapped to 1.08 um so that
# the eight copies at the top sit on rows and tracks in either orientation.
# The width takes the lane rows' spare width beside the memory groups, with
# outer channels of 5.4 um, and the height the die goal's spare height with
# the top's band started at 60%
set width 95.040
set height 77.760
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)
puts [format "floorplan: %.0f um2 of cells, core %.3f x %.3f um, %.1f%% starting utilization" \
  $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}]]
