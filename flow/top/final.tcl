# top level fill and final database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/timing.tcl
top_open_built
set out [flow_env FLOW_OUT]
file mkdir $out

# fill the rows
# Decap cells are left out, because they break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose
if {[llength [flow_check_supplies {VDD VSS} 1]] > 0} {
  flow_fail "supply pins or grid not connected"
}

# check the wires with the fill in place
set violations [flow_route_violations $out/drc.rpt]
set antennas [check_antennas -report_file $out/antenna.rpt]
set stream [open $out/route.rpt w]
puts $stream "drc $violations"
puts $stream "antenna $antennas"
close $stream
flow_step "router violations $violations, antenna violations $antennas"

# save
flow_report_floorplan $out/floorplan.rpt
flow_save final
