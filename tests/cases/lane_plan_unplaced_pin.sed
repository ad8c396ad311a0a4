/^    - cfg_data\[0\] + NET/,/+ \(PLACED\|FIXED\) /s/+ \(PLACED\|FIXED\) .*;/;/
