# shift clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test mode and scan enable
# test_mode high makes every root clock mux take the ring clock (the ring and lane muxes through the core trunk),
# so ring_clk is the only clock and no generated clock is needed at the mux outputs
set_case_analysis 1 [get_ports test_mode]
# scan_en high holds every clock gate open and selects the scan path of every scan flop
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
# the canceller's 10 fF is a functional budget; shift mode holds every output to the default 20 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port from the mean arrival of the shift clock
source /opt/signoff/sdc.tcl
set shift_io [at_mean_arrival ring_clk]
set_input_delay {*}$shift_io -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$shift_io -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$shift_io -max 16.0 [all_outputs]
set_output_delay {*}$shift_io -min 0.0 [all_outputs]
