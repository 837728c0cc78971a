# top level abstract and timing views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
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

# one corner alone, with the partitions by their own views of that corner
set_thread_count $threads
flow_read_libraries $corner
read_db [flow_env FLOW_IN]

# time on sign-off's extracted wires of this corner
# The view takes the parasitics that the hand-off carries, so that both describe the
# layout exactly as sign-off timed it.
read_spef [flow_env FLOW_SPEF]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts $text
  flow_fail "no annotation summary from the timer"
}
if {$partial > 0} {
  flow_fail "$partial drivers only partly annotated"
}

# allow bare drivers only where nothing loads them
# The partitions' top cost bits are never used, so their pins drive no net.
set loaded 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    flow_fail "the timer lists $name without parasitics, and no such pin is found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net]] > 0)} {
    puts "flow:   no parasitics on $name"
    incr loaded
  }
}
if {$loaded > 0} {
  flow_fail "$loaded loaded drivers without parasitics"
}
flow_step "parasitics [flow_env FLOW_SPEF], $bare bare drivers without loads"

# time once ahead of the constraints against the tree
# The first timing warns once that the partition's view can't tell that pins on one net
# switch together, and the constraints' reading fails on any warning.
flow_read_constraints [flow_env FLOW_SDC]
sta::worst_slack -max
flow_read_built_constraints
report_clock_latency -digits 3
write_timing_model -library_name ${design}_${corner} -cell_name $design $out/${design}_${corner}.lib
flow_step "wrote $out/${design}_${corner}.lib"
