source [file join [file dirname [info script]] common.tcl]

set level [env_or LEVEL rro_top]
set corner $::env(CORNER)
set run ${level}_flat_$corner

if {[catch {read_flat_design $level $corner} missing]} {
  unmeasured $run $missing
  finish $run
}
foreach item $missing {
  unmeasured ${run}_parasitics "no extraction $item"
}
report_parasitic_annotation

# In func mode scan_en is 0, so a lane's scan inputs matter only at the SI
# pins of scan flops, which then take D. Sign-off holds the same pins at 0
# (its [[inserted]] table); here each held pin is first shown to reach SI
# pins and nothing else, and the hold is applied only then
if {$level eq "rro_top"} {
  set held [get_pins [env_or HELD_PINS "u_lane_*/scan_in*"]]
  set reached 0
  set stray {}
  foreach pin $held {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      incr reached
      if {[get_property $end lib_pin_name] ne "SI"} {
        lappend stray "[get_full_name $pin] -> [get_full_name $end]"
      }
    }
  }
  expect ${run}_held_scan_inputs [expr {[llength $held] > 0 && $reached > 0 && [llength $stray] == 0}] \
    [format "%d held pins reach %d endpoints, %d of them not a scan input%s" [llength $held] $reached \
      [llength $stray] [expr {[llength $stray] ? ": [lrange $stray 0 2]" : ""}]]
  if {[llength $stray] == 0} {
    set_case_analysis 0 $held
  }
}

# worst paths, then the verdict on both checks at this corner
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  expect ${run}_$check [expr {$slack >= 0}] [format "worst %s slack %.1f ps at %s, flat across every level" $check $slack $corner]
}

finish $run
