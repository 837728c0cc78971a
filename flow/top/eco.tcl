# top level repairs of named ends

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/timing.tcl
top_open_built
set out [flow_env FLOW_OUT]
file mkdir $out
set_dont_use $dont_use
flow_wires extracted $corners

# mend the ends that switching neighbours take below the aims
flow_mend_window_ends [flow_env FLOW_ENDS] $window_hold_aim $window_hold_cells $out [flow_env FLOW_LATE_SPEF] $reference_setup_aim \
  $window_setup_aim
flow_save eco
