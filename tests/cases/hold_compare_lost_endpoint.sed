# one register D pin lost
/^slack signoff u_input\.valid\[0\]\$_SDFF_PP0_\/D /d
