# Serandite-RPO strip partition, functional mode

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

# Leave the drivers out when the timing views are written, because the view would carry the
# driver's delay into every arc and the top adds its own.
if {![info exists ::env(RPO_ABSTRACT)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {rst_n scan_en test_mode scan_in[*] pix_* cfg_* upr_*}]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pixels, configuration and up-pass priors from the band
set band_inputs [get_ports {rst_n pix_* cfg_* upr_*}]
set_input_delay {*}$outside -max 3.7 $band_inputs
set_input_delay {*}$outside -min 0.1 $band_inputs

# vertical sums to the lateral stage
set_output_delay {*}$outside -max 3.7 [get_ports vsum_*]
set_output_delay {*}$outside -min 0.0 [get_ports vsum_*]

# scan and test mode
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3.7 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs

# scan chains, whose top flops stand along each chain's way to and from the partition
set_input_delay {*}$outside -max 3.7 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 3.7 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
