source /opt/signoff/sdc.tcl

create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.5 [get_ports {din rst_n}]
set_input_delay {*}$core_edge -min 0.2 [get_ports {din rst_n}]
set_output_delay {*}$core_edge -max 3.5 [get_ports dout*]
set_output_delay {*}$core_edge -min 0.0 [get_ports dout*]
