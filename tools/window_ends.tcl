# Ends that switching neighbours take below the aim

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/[string trim $::env(FLOW_LEVEL)]/settings.tcl
source $root/flow/common/session.tcl
set aim [flow_env WINDOW_HOLD_AIM]
set ends_file [flow_env WINDOW_ENDS]

# read the routed layout, its constraints and its extracted wires
if {[string trim $::env(FLOW_LEVEL)] eq "top"} {
  source $root/flow/top/timing.tcl
  top_open_built
} else {
  set ::clock_tree_built 1
  flow_open $corners
}
flow_wires extracted $corners
set grounded_setup [worst_slack -max]
set grounded_hold [worst_slack -min]

# time with the neighbours' timing windows alone
# The sign-off aim's fitted terms and its virtual clocks that follow the tree stay off, as in the
# crosstalk step. The session saves no database.
set_signoff_aim -coupling 2
set_signoff_parts -fitted_terms 0 -follow_tree 0
set setup [worst_slack -max]
set hold [worst_slack -min]

# list the hold ends below the aim and the setup ends below zero
file mkdir [file dirname $ends_file]
set stream [open $ends_file.part w]
puts $stream "# ends with timing windows, [file tail [flow_env FLOW_SDC]], hold below $aim ns, setup below 0 ns"
set count 0
foreach side {min max} check {hold setup} limit [list $aim 0.0] {
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    puts $stream [format "%s %s %.4f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
}

# list the setup ends below the aim with every coupling doubled at the slow corner
# This is the late side of the crosstalk step's reference, which windows do not bound.
set reference "-"
if {[info exists ::env(WINDOW_LATE_SPEF)] && [string trim $::env(WINDOW_LATE_SPEF)] ne ""} {
  set_signoff_aim -off
  read_spef -corner slow [flow_env WINDOW_LATE_SPEF]
  set reference [format %.3f [worst_slack -max]]
  foreach path [find_timing_paths -path_delay max -slack_max $reference_setup_aim -group_path_count 100000 -endpoint_path_count 1] {
    puts $stream [format "reference %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
}
close $stream
file rename -force $ends_file.part $ends_file
puts [format "window ends: grounded setup %.3f hold %.3f, windows setup %.3f hold %.3f, doubled couplings setup %s, %d ends named" \
  $grounded_setup $grounded_hold $setup $hold $reference $count]
