source /opt/signoff/sdc.tcl

# root clock
create_clock -name clk_root -period 952 [get_ports clk_root]
set_clock_uncertainty -setup 28.6 [get_clocks clk_root]
set_clock_uncertainty -hold 8 [get_clocks clk_root]

# core clock
# clk_core is clk_root through the root clock gate, named at the gate output
create_generated_clock -name clk_core -source [get_ports clk_root] -divide_by 1 -combinational [get_pins u_clocks.u_core_gate.u_cell/GCLK]
set_clock_uncertainty -setup 28.6 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# divided clocks
# each is one root pulse in two or four, passed by a clock gate beside the core gate, so the waveform follows the root's edges
create_generated_clock -name clk_half -source [get_ports clk_root] -edges {1 2 5} [get_pins u_clocks.u_half_gate.u_cell/GCLK]
set_clock_uncertainty -setup 57.2 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
create_generated_clock -name clk_qtr -source [get_ports clk_root] -edges {1 2 9} [get_pins u_clocks.u_qtr_gate.u_cell/GCLK]
set_clock_uncertainty -setup 114.3 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM model has a typical view alone, so its delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
# see above: late side of the SRAM derate
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# functional mode: root mux on clk_root, dividers in use
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and leaves the core gate to its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ingress, west edge
set qtr_outside [at_mean_arrival clk_qtr]
set ingress_inputs [get_ports {in_valid in_keep* in_data*}]
set_input_delay {*}$qtr_outside -max 1710 $ingress_inputs
set_input_delay {*}$qtr_outside -min 0 $ingress_inputs
# in_ready and out_ready take the budget of the other direction, as the specification chooses
set_output_delay {*}$qtr_outside -max 1900 [get_ports in_ready]
set_output_delay {*}$qtr_outside -min 0 [get_ports in_ready]

# egress, east edge
set egress_outputs [get_ports {out_valid out_keep* out_data*}]
set_output_delay {*}$qtr_outside -max 1900 $egress_outputs
set_output_delay {*}$qtr_outside -min 0 $egress_outputs
set_input_delay {*}$qtr_outside -max 1710 [get_ports out_ready]
set_input_delay {*}$qtr_outside -min 0 [get_ports out_ready]

# AXI4-Lite, south edge
set half_outside [at_mean_arrival clk_half]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$half_outside -max 1050 $axi_inputs
set_input_delay {*}$half_outside -min 0 $axi_inputs
set_output_delay {*}$half_outside -max 1050 $axi_outputs
set_output_delay {*}$half_outside -min 0 $axi_outputs

# alignment pulse, south edge
# the chip's clock controller launches div_align on clk_root; 40% of the period outside leaves the rest for the route up the center channel.
set root_outside [at_mean_arrival clk_root]
set_input_delay {*}$root_outside -max 381 [get_ports div_align]
set_input_delay {*}$root_outside -min 0 [get_ports div_align]

# resets, south edge
# the reset pins are asynchronous and stay low for at least 32 root cycles. Both edges reach the registers only through
# two-flop synchronizers, so a bound of four root cycles to their first stages is ample and the rest is timed from them
set_max_delay -ignore_clock_latency 3808 -from [get_ports {core_rst_n axi_rst_n io_rst_n}]
# see above: hold is left to the synchronizers
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n io_rst_n}]

# scan pins, idle in functional mode and timed on the core clock
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 476 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 476 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# lane scan inputs
# scan_en is held at 0, so no lane flop selects SI, but the lane's timing view keeps setup and hold arcs on its
# scan_in pins that do not see its scan_en. The flat-timing check (held_scan_inputs) traces each lane scan_in pin
# through the lane netlist and finds SI pins alone. The shift constraints still time these paths on scan_clk.
set_false_path -to [get_pins u_lane_*/scan_in*]
