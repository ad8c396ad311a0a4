# the half-rate clock gate renamed in the simulation, so its output has no activity
s/(INSTANCE u_half_gate$/(INSTANCE u_half_gate_lost/
