# Serandite-RPO top, functional mode

# clock
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan enable low, so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so that the reset pipeline drives the reset pins.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {rst_n disp_* prof_ready scan_en test_mode scan_in[*]}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# disparity stream and reset
set stream [get_ports {disp_* rst_n}]
set_input_delay {*}$outside -max 3.3 $stream
set_input_delay {*}$outside -min 0.1 $stream

# planner interface
set_input_delay {*}$outside -max 4.0 [get_ports prof_ready]
set_input_delay {*}$outside -min 0.1 [get_ports prof_ready]
set planner [get_ports {prof_valid prof_data[*] prof_row[*] prof_last stat_*}]
set_output_delay {*}$outside -max 3.7 $planner
set_output_delay {*}$outside -min 0.0 $planner

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.3 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs
set_output_delay {*}$outside -max 3.7 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
