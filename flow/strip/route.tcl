# strip partition detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
flow_open $corners
set out [flow_env FLOW_OUT]
file mkdir $out
estimate_parasitics -global_routing
flow_read_built_constraints

# route
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# count what the router left
tee -variable check_log [list detailed_route -check_only -output_drc $out/drc_check.rpt]
set found [regexp -all -inline {Number of violations = ([0-9]+)} $check_log]
if {[llength $found] == 0} {
  flow_fail "no violation count in the router's check"
}
set violations [lindex $found end]
set antennas [check_antennas -report_file $out/antenna.rpt]
set stream [open $out/route.rpt w]
puts $stream "drc $violations"
puts $stream "antenna $antennas"
close $stream
flow_step "router violations $violations, antenna violations $antennas"
flow_save route
