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
# The band holds the top's cells as routed, the synthesized cells and the scan swap grown by what
# layout adds, and the spare groups, at 66.5% of its free area beside the store banks. At 72%, the
# die at its floor, global routes ended 6 to 143 tracks over on three placement seeds (mean 61),
# against 6 to 87 (mean 45) here (run route-2). The growth is release 1.4's, 633,271 um2 routed
# against 501,050 um2 synthesized and swapped, with every edge held to 0.35 ns.
set band_growth 0.264
set band_utilization 0.665
set scan_master sg13g2_sdfrbpq_1
set store_orientation MX
set store_gap 10.08
set store_east_gap 40.32
set store_halo 5.04
set pin_side_layer Metal3
set pin_south_layer Metal4
set pin_corner_gap 10.0
set pin_south_span 120.0
set port_buffer sg13g2_buf_4
set port_buffer_skip {clk}
set west_ports {disp_* scan_en test_mode}
set west_scan_ports {scan_in*}
set east_ports {prof_* stat_*}
set east_scan_ports {scan_out*}
set south_ports {clk rst_n}

# partition budgets
# These are the partition's own port delays, and its constraints must say the same.
set strip_clock_pin clk
set strip_period 7.407
set strip_input_budget 3.7
set strip_output_budget 3.7
set strip_scan_budget 3.7
set strip_scan_pins {scan_in* scan_out*}
set strip_input_hold 0.1
set strip_output_hold 0.0

# power grid
set rail_width 0.44
set band_strap_layer TopMetal1
set band_strap_width 5.0
# The straps' via stacks block routing tracks in a column under each strap, where the band's
# global routes overflowed at 75.6 um (run top-r9) and again, in the lateral stage, at 151.2 um
# (run route-1). The pitch is fitted to a whole number of straps per partition, 285.6 um here.
set band_strap_pitch 302.4
set band_via_columns 4
# rails under the band's top where the straps' via stacks are held off, and whether every other
# stack is kept there
# Every other stack is held off the upper band across the lateral stage, where the stacks took
# the Metal3 and Metal5 tracks under the buses' crossings. Over ten placement seeds the global
# routes then ended 10.4 tracks over on average and 34 at worst, against 49.7 and 151 (run route-3).
# The area runs from the channel west of u_strip1 to one strap pitch into u_strip2, so it
# follows the band's top and the partitions' places.
set band_via_holdoff_rows 38
set band_via_holdoff_alternate 1
set die_strap_layer TopMetal2
set die_strap_width 10.0
set die_strap_pitch 90.0
set store_strap_layer Metal5
set store_strap_width 2.2
set store_strap_pitch 18.0

# placement
set place_density 0.60
set place_timing_driven 1
set place_seed [expr {[info exists ::env(FLOW_PLACE_SEED)] ? $::env(FLOW_PLACE_SEED) : 1}]
set tie_split_pins {RESET_B D}

# spare cells
# Groups in two rows over the band, about 141 um apart along it.
set spare_grid {25 2}
set spare_distance_limit 160.0
set spare_tie_metal1_width 2.0

# scan
set scan_top_chains {16 17 18 19}
set scan_strip_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band 30.0
set scan_beside_limit 60.0
set scan_balance_limit 5.0

# clock tree
# Clock gates and the cells kept out of synthesis stay out of the tree and the repairs.
set corners {slow fast}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdfbbp_1
  sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn_* sg13g2_einvn_*}
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.25
# clock nets' routing rule: the tree's levels that get it, and the spacing of the register nets
set clock_ndr full
set clock_leaf_spacing 0
set clock_insertion_limit 5.1
set clock_skew_limit 0.7

# detailed placement and timing
set derate 0.05
# Sign-off scales the extracted wire capacitance by corner, as the flow's timing on routed wires does.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set setup_uncertainty 0.22
set hold_uncertainty 0.05
set max_displacement 300
# tied macro pins that share one tie cell, the kit's fanout limit
set tie_group 8
set tie_span 40.0
# The estimates read hold up to 0.16 ns better than extraction at the fast corner on ends whose
# worst net is longer than 100 um, and within 0.02 ns on the rest (run hold-1). On those nets
# they overstate the capacitance, and with it the wire's delay and that of the cell driving it.
# Hold repair therefore counts the early delays of nets longer than 100 um and of their drivers
# at 0.8 of the estimate, and aims at 0.1 ns. Setup reads within 0.08 ns once the vias take the
# LEF's resistance.
set hold_margin 0.10
set hold_wire_share 0.8
set hold_wire_length 100.0
set hold_end_cell sg13g2_dlygate4sd1_1
set hold_end_setup 2.0
set setup_margin 0.1
set hold_repair 1
# Repair holds the top's edges to 0.35 ns, well inside the library's limit. Slow edges on the
# band's long nets and the lateral stage's gates lost up to 1 ns a net to switching neighbours,
# and the ends 0.96 ns of setup, where the grounded timing met with 0.66 ns (run xtalk-3).
set drive_slew 0.35
# Ends that switching neighbours take below 0.03 ns of hold on the routed layout get one delay
# cell each, as in the partition.
set window_hold_aim 0.03
set window_hold_cells {sg13g2_dlygate4sd1_1 0.05 sg13g2_dlygate4sd2_1 0.09 sg13g2_dlygate4sd3_1 0.22}
# Setup ends below 0.1 ns with every coupling doubled get their cells sized up on the routed
# layout: the crosstalk step's reference took the active set's clock gate enable to -0.11 ns on
# a layout whose windows left 0.29 ns, through long band nets whose load doubled.
set reference_setup_aim 0.1
# Setup ends that windows take below zero get their cells sized up with windows on, to 0.1 ns.
# Windows cost the lateral stage's long select paths up to 0.93 ns where the grounded timing met
# with 0.77 ns (run tie-1).
set window_setup_aim 0.1

# global route and antennas
# The detailed router filled up to 80% of the band's Metal3 tracks without a violation (run top-r6),
# where the partition's half of Metal3 would leave global routes 19,121 tracks over. The band's
# lateral stage needs all of that 80% (run route-1).
set layer_adjustments {Metal2 0.65 Metal3 0.20 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route and fill
set route_threads 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# a trial's settings
# A run that judges a change before it enters the flow names files of settings that are read
# after these, given to make as TOP_TRIAL.
if {[info exists ::env(FLOW_TRIAL)]} {
  foreach trial $::env(FLOW_TRIAL) {
    source $trial
  }
}
