# top level settings

# session
set design rpo_top
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set site CoreSite
set signal_layers Metal1-TopMetal1
set clock_layers Metal2-TopMetal1

# floorplan
set strip_master rpo_strip
set strip_orientations {R0 R0 MY MY}
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set edge_x 10.08
set edge_y 11.34
set channel 20.16
set channel_limit 40.0
set strip_halo 7.56
set band_min 245.70
set band_utilization 0.50
set scan_master sg13g2_sdfrbpq_1
set store_orientation MX
set store_gap 10.08
set store_east_gap 40.32
set store_halo 5.04
set pin_side_layer Metal3
set pin_south_layer Metal4
set pin_corner_gap 10.0
set pin_south_span 120.0
set west_ports {disp_* scan_en test_mode}
set west_scan_ports {scan_in*}
set east_ports {prof_* stat_*}
set east_scan_ports {scan_out*}
set south_ports {clk rst_n}

# power grid
set rail_width 0.44
set band_strap_layer TopMetal1
set band_strap_width 5.0
set band_strap_pitch 75.6
set die_strap_layer TopMetal2
set die_strap_width 10.0
set die_strap_pitch 90.0
set store_strap_layer Metal5
set store_strap_width 2.2
set store_strap_pitch 18.0

# placement
set place_density 0.60
set place_timing_driven 1
set place_seed 1

# scan
set scan_top_chains {16 17 18 19}
set scan_strip_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band 30.0
set scan_beside_limit 60.0

# detailed placement and timing
set derate 0.05
set setup_uncertainty 0.22
set hold_uncertainty 0.05
set max_displacement 300
