# The router's hold repair goes on padding ends that already meet the
# margin. At the top's global route it reached the margin with 1,122 buffers
# and then added 3,922 more, so the repair stops at the margin
set ::hold_repair_options {-hold_missed_only}
