# the first slack line cut short after its endpoint
0,/^slack /s/^\(slack [^ ]* [^ ]*\) .*$/\1/
