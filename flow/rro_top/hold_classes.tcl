# Hold repair by endpoint class. The stage's own repair keeps
# HOLD_SLACK_MARGIN, which is set for the register data pins, the clock gate
# enables and the output ports, and each class below that needs more gets a
# further pass with the other endpoints' hold checks set aside. Data pins
# behind input ports form a class of their own, because the shift
# constraints time the inputs from the mean arrival of scan_clk at every
# register, not at the port registers

proc hold_class_pins {} {
  set from_ports [dict create]
  foreach path [find_timing_paths -path_delay min -from [all_inputs] \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 40] {
    dict set from_ports [string map {\\ {}} [get_full_name [get_property $path endpoint]]] 1
  }
  set classes [dict create data {} ports {} scan {} lane {} memory {}]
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
      } elseif {$register && $pin eq "D" && [dict exists $from_ports [string map {\\ {}} $name]]} {
        dict lappend classes ports $name
      } elseif {$register} {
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
    repair_timing -hold -hold_margin $margin -verbose {*}$::hold_repair_options
    unset_path_exceptions -hold -to $aside
  }
}
