# Functional mode with the clock alone and no port delays, so that no port path is timed

create_clock -name clk -period 7.407 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
