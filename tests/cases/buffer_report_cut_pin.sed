# a pin line cut short after its instance name
0,/^pin /s/^\(pin [^ ]*\) .*$/\1/
