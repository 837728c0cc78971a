# strip partition global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
flow_open slow

# place
set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options -random_seed $place_seed
estimate_parasitics -placement

# report
report_design_area
report_wns
report_tns
flow_save place
