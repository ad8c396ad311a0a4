unset_path_exceptions -hold -from [all_clocks]

foreach object $::scan_enable_tree {
  $object setDoNotTouch 0
}
