# top level scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/scan.tcl
flow_open slow

# swap the flops
# The kit's scan_replace crashes once the grid is built, so the swap is done in the database before it.
set count [scan_swap $scan_enable_port]
if {$count == 0} {
  flow_fail "scan swap found no flops"
}
flow_save scan_swap
