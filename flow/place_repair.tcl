# The stage's own script sets no cell list, so the delay cells were free to
# the repair, and chains of HB1xp67 crossed the band at about 120 ps a stage
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold waits for the clock tree. With ideal clocks the repair after
# placement padded 1,346 endpoints with 2,005 buffers at the top, before the
# tree had set the skew that decides which of them miss
set_false_path -hold -from [all_clocks]

# scan_en is a constant in both modes, yet the repair split the leaves of
# its slew tree, from 1,037 buffers to 2,303 at the top, so the tree is held
set block [ord::get_db_block]
set ::scan_enable_tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  lappend ::scan_enable_tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend ::scan_enable_tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach object $::scan_enable_tree {
  $object setDoNotTouch 1
}
puts "scan_en tree held: [llength $::scan_enable_tree] nets and buffers"
