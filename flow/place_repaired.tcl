unset_path_exceptions -hold -from [all_clocks]
