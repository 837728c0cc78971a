# strip partition abstract and timing views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
set out [flow_env FLOW_OUT]
set corner [flow_env FLOW_CORNER]
file mkdir $out

# abstract, from the slow corner's session
if {$corner eq "abstract"} {
  set_thread_count $threads
  flow_read_libraries slow
  read_db [flow_env FLOW_IN]
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  flow_step "wrote $out/$design.lef"
  exit 0
}

# one corner alone
# The constraints leave out the driving cells when RPO_ABSTRACT is set, so no arc carries the slow library's driver.
set ::env(RPO_ABSTRACT) 1
set_thread_count $threads
flow_read_libraries $corner
read_db [flow_env FLOW_IN]
flow_read_rc

# time on extracted wires
flow_read_extracted [list $corner]
flow_read_built_constraints
report_clock_latency -digits 3
write_timing_model -library_name ${design}_${corner} -cell_name $design $out/${design}_${corner}.lib
flow_step "wrote $out/${design}_${corner}.lib"
