set odb $::env(ODB)
set out $::env(OUT)
if {![file exists $odb]} {
  puts "FAIL  buffer_cells: no database $odb"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL  buffer_cells: can't read $odb ($message)"
  exit 1
}
set block [ord::get_db_block]
set file [open $out.new w]

# every instance by name, for the stage comparison
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  set master [$inst getMaster]
  puts $file "cell [$inst getName] [$master getName] [lindex $location 0] [lindex $location 1] [$master getWidth] [$master getHeight]"
}

if {[info exists ::env(DETAIL)] && $::env(DETAIL)} {
  set die [$block getDieArea]
  puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      puts $file "block [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }

  # nets of buffers, inverters and clock gates with every pin on them
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|HB|DLY|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      continue
    }
    puts $file "net [$net getName]"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts $file "pin [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      puts $file "port [$bterm getName] [$bterm getIoType]"
    }
  }
}
close $file
file rename -force $out.new $out
