# top level global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/ties.tcl
flow_open slow

# split the register ties
flow_step "[flow_split_ties $tie_group] tie cells for the register pins"

# place
set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options -random_seed $place_seed
flow_step "[flow_regroup_ties $tie_group] tie cells grouped by place"
estimate_parasitics -placement

# report
report_design_area
report_wns
report_tns
flow_save place
