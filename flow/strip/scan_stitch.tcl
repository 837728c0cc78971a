# strip partition scan stitch

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/scan.tcl
flow_open slow
set out [flow_env FLOW_OUT]
file mkdir $out

# stitch by location
scan_stitch $scan_chains $scan_in_port $scan_out_port $scan_band $out/chains.rpt
global_connect
flow_save scan_stitch
