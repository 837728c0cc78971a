# strip partition repairs of named ends

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
flow_open $corners
set out [flow_env FLOW_OUT]
file mkdir $out
flow_read_built_constraints
flow_read_extracted $corners

# read the ends that the timing windows named
# No repair is written for setup, so a named setup end stops the stage.
set files [flow_env FLOW_ENDS]
set setup_ends [flow_read_window_ends $files setup]
if {[dict size $setup_ends] > 0} {
  flow_fail "setup ends below zero with windows: [join [dict keys $setup_ends] {, }]"
}
set hold_ends [flow_read_window_ends $files hold]
flow_step "[dict size $hold_ends] hold ends below $window_hold_aim ns with windows"

# put a delay cell ahead of each named end
set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
dict for {pin slack} $hold_ends {
  set need [expr {$window_hold_aim - $slack}]
  set chosen ""
  foreach {cell gain} $window_hold_cells {
    if {$gain >= $need} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    flow_fail [format "%s needs %.3f ns, more than one delay cell gives" $pin $need]
  }
  set grounded [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $chosen -buffer_name window_hold -net_name window_hold
  flow_step [format "%s: %.3f ns with windows, %.3f grounded, %s ahead of it" $pin $slack $grounded $chosen]
}

# place the new cells alone
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $before && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# route the changed nets
if {[dict size $hold_ends] > 0} {
  set_thread_count $route_threads
  flow_route_patch
}
dict for {pin slack} $hold_ends {
  flow_step [format "%s: %.3f ns grounded after the repair" $pin \
    [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]]
}

# count what the router left
set violations [flow_route_violations $out/drc_check.rpt]
set antennas [check_antennas -report_file $out/antenna.rpt]
set stream [open $out/route.rpt w]
puts $stream "drc $violations"
puts $stream "antenna $antennas"
puts $stream "window_ends [dict size $hold_ends]"
close $stream
flow_step "router violations $violations, antenna violations $antennas"
flow_save eco
