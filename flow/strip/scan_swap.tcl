# strip partition scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/scan.tcl
flow_open slow

# swap the flops
# OpenROAD's scan_replace crashes on this kit once the grid is built, so the flops are swapped in the database.
set count [scan_swap $scan_enable_port]
if {$count == 0} {
  flow_fail "scan swap found no flops"
}
global_connect
flow_save scan_swap
