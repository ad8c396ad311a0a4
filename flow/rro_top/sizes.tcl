# center channel of a lane row, which takes the south pins, the two outer
# channels, memory keep-out and the channel of a facing pair
set ::sizes(channel) 10.8
set ::sizes(outer_channel) 3.24
set ::sizes(margin) 1.08
set ::sizes(memory_halo) 2.16
set ::sizes(pair_channel) 8.64
set ::sizes(row) 1.08

# band width beside the memory groups: the clock root and the decision mux
# take the center gap, and the ingress and egress take the edge gaps and the
# rows beside the lanes
set ::sizes(center_gap) 20.0
set ::sizes(edge_gap) 10.0

# the band's standard cells start at 55% so that the scan swap, repair and
# the crossbar's repeaters fit
set ::sizes(band_utilization) 0.55

proc lane_and_memory_masters {block} {
  set lane ""
  set memory ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    if {[$master findMTerm {scan_in[0]}] ne "NULL"} {
      set lane $master
    } else {
      set memory $master
    }
  }
  list $lane $memory
}

proc master_size {master} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]
}

proc lane_row_height {master} {
  lassign [master_size $master] width height
  expr {ceil($height / $::sizes(row)) * $::sizes(row)}
}
