# Serandite-RPO top, scan shift

# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan enable high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the reset bypass keeps the reset pins inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {rst_n disp_* prof_ready scan_en test_mode scan_in[*]}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester, every port
set inputs [get_ports {rst_n disp_* prof_ready scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 1.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
