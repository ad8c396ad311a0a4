/^ BUFx[1-9]_ASAP7_75t_[A-Z]* output[0-9]* (\.A([^)]*),$/{
N
s/^ BUFx\([1-9]\)_\(ASAP7_75t_[A-Z]* output[0-9]* (\.A([^)]*),\n *\.Y(idle));\)/ INVx\1_\2/
}
