set level $::env(LEVEL)
set signoff $::env(SIGNOFF)
set spef $signoff/parasitics/FF.spef
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz \
                    SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
if {$level eq "rro_top"} {
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $::env(LANE_LIB_FAST)
}
foreach file [concat $libraries $::env(NETLIST) $spef] {
  if {![file exists $file]} {
    puts "FAIL  hold_signoff_slack: no file $file"
    exit 1
  }
}

# The sign-off times with its own copies of some libraries (the clock
# gates' arcs without their when conditions), so take those where it made them
foreach library $libraries {
  set copy $signoff/liberty[file normalize $library]
  read_liberty [expr {[file exists $copy] ? $copy : $library}]
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $spef

# Name the top's blocks to the constraints' helper, which leaves blocks out of
# each clock's mean arrival by the masters of a layout database that this
# timer does not read. Counted in, the clock pins of the lanes and memories
# move the mean of clk_core, and its ports take another reference register
# than in the sign-off
set blocks [expr {$level eq "rro_top" ? {fakeram_256x64 rro_lane} : {}}]
namespace eval ::ord {}
proc ::ord::get_db {} { return block_library }
proc block_library {method} {
  switch $method {
    getLibs { return block_library }
    getMasters { return [lmap name $::blocks { set name block_$name }] }
  }
}
proc block_master {name method} {
  switch $method {
    isBlock { return 1 }
    getName { return $name }
  }
}
foreach name $blocks {
  interp alias {} block_$name {} block_master $name
}

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# the constraints ask for clock arrivals, after which the timer keeps each
# net's reduced model until the parasitics are read again
read_spef $spef

# worst slack over the clocks of every hold endpoint, and the worst of the
# inner endpoints and of the output ports as the sign-off reports them
set worst [dict create]
set masters [dict create]
set inner {inf {}}
set outputs {inf {}}
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set role [$end check_role]
  if {$role ni {hold "output hold"}} continue
  set pin [get_property $end endpoint]
  set name [string map {\\ {}} [get_full_name $pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
  if {$role eq "hold"} {
    dict set masters $name [get_property [get_cells -of_objects $pin] ref_name]
    if {$slack < [lindex $inner 0]} { set inner [list $slack $name] }
  } else {
    dict set masters $name port
    if {$slack < [lindex $outputs 0]} { set outputs [list $slack $name] }
  }
}

set file [open $out.new w]
dict for {name slack} $worst {
  puts $file [format "slack signoff %s %.2f %s" $name $slack [dict get $masters $name]]
}
puts $file [format "worst hold %.2f %s" {*}$inner]
puts $file [format "worst output_hold %.2f %s" {*}$outputs]
close $file
file rename -force $out.new $out
puts "signoff: [dict size $worst] endpoints"
