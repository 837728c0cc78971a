# Flat timing across both levels

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/flat_design.tcl
source $root/scripts/port_numbers.tcl
set corner [flow_env FLAT_CORNER]
set mode [flow_env FLAT_MODE]
set report [flow_env FLAT_REPORT]
file mkdir [file dirname $report]

# load the flat design
set strips [flat_read $corner]
flat_read_constraints [flow_env FLAT_SDC]

# write the constraints with port delays as numbers, for the timing with neighbours
# The layout tool counts a delay against a reference pin from another arrival of that pin and
# may pick another register, so the timing with neighbours reads the delays that this timer holds.
set numbered [file rootname $report].sdc
write_sdc -digits 6 [file rootname $report].raw.sdc
lassign [port_numbers [file rootname $report].raw.sdc] body arrivals converted
if {$converted == 0} {
  flow_fail "no port delay against a reference pin in [flow_env FLAT_SDC]"
}
port_numbers_write $numbered [list "rpo_top constraints, $mode mode, $corner corner, of the flat design" \
  "Written by scripts/flat_timing.tcl from [flow_env FLAT_SDC] on both levels' sign-off parasitics." \
  "Port delays count from the clock edge at the clk port."] $body $arrivals
puts "flat: $converted port delays as numbers in $numbered"

# check that every endpoint is constrained
with_output_to_variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained]} {
  puts $text
  flow_fail "the timer's check of unconstrained endpoints was not understood"
}
puts "flat: $unconstrained unconstrained endpoints"

# measure setup and hold
set results {}
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  with_output_to_variable ends [list report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end]
  set failing [llength [regexp -all -inline {\(VIOLATED\)} $ends]]
  dict set results $name [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# list the worst paths, and those across the partition edges
set strip_pins [get_pins -quiet -of_objects $strips]
with_output_to_variable worst {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
with_output_to_variable crossing {
  report_checks -path_delay max -through $strip_pins -group_path_count 5 -endpoint_path_count 1 -digits 3
  report_checks -path_delay min -through $strip_pins -group_path_count 5 -endpoint_path_count 1 -digits 3
}
set stream [open [file rootname $report].paths w]
puts $stream "# worst paths\n$worst\n# worst paths through the partition pins\n$crossing"
close $stream

# write the result
set failures 0
set stream [open $report w]
foreach name {setup hold} {
  lassign [dict get $results $name] worst total failing
  set pass [expr {$worst >= 0.0}]
  if {!$pass} {
    incr failures
  }
  set line [format "flat %s %s %s wns_ns %.3f tns_ns %.3f failing_ends %d %s" $mode $corner $name $worst $total $failing [expr {$pass ? "PASS" : "FAIL"}]]
  puts $stream $line
  puts "check $line"
}
set pass [expr {$unconstrained == 0}]
if {!$pass} {
  incr failures
}
set line [format "flat %s %s unconstrained %d %s" $mode $corner $unconstrained [expr {$pass ? "PASS" : "FAIL"}]]
puts $stream $line
puts "check $line"
close $stream
if {$failures > 0} {
  puts "check: flat timing FAIL, $failures findings"
  exit 1
}
puts "check: flat timing PASS"
