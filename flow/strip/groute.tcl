# strip partition global route for judgement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
flow_open slow
set out [flow_env FLOW_OUT]
file mkdir $out

# route on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
tee -variable route_log [list global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt]

# timing on the routes
estimate_parasitics -global_routing
flow_report_timing $out
flow_report_routes $route_log $out/routes.rpt
flow_save groute
