# Hold waits for the clock tree. With ideal clocks the repair after
# placement padded 1,346 endpoints with 2,005 buffers at the top, before the
# tree had set the skew that decides which of them miss
set_false_path -hold -from [all_clocks]
