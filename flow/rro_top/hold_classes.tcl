# Hold repair by endpoint class. The stage's own repair keeps
# HOLD_SLACK_MARGIN, which is set for the register data pins and the output
# ports, and each class below that needs more gets a further pass with the
# other endpoints' hold checks set aside
proc hold_class_pins {} {
  set classes [dict create data {} scan {} lane {} memory {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set register [expr {[$inst findITerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {$master eq "fakeram_256x64"} {
        dict lappend classes memory $name
      } elseif {$master eq "rro_lane"} {
        dict lappend classes lane $name
      } elseif {$register && $pin eq "SI"} {
        dict lappend classes scan $name
      } elseif {$register && $pin eq "D"} {
        dict lappend classes data $name
      }
    }
  }
  return $classes
}

proc repair_hold_classes {margins} {
  set classes [hold_class_pins]
  dict for {class margin} $margins {
    set aside [all_outputs]
    dict for {other names} $classes {
      if {$other ne $class} {
        set aside [concat $aside [get_pins -quiet $names]]
      }
    }
    puts "hold class $class: [llength [get_pins -quiet [dict get $classes $class]]] endpoints to $margin ps"
    set_false_path -hold -to $aside
    repair_timing -hold -hold_margin $margin -verbose
    unset_path_exceptions -hold -to $aside
  }
}
