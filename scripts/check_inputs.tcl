# Input capacitance of the top

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
set cap_limit [flow_env CHECK_CAP_LIMIT]
set clock_ports [flow_env CHECK_CLOCK_PORTS]
set report [flow_env CHECK_REPORT]
file mkdir [file dirname $report]

# read the layout with its extracted wires at the slow corner
flow_read_libraries slow
read_def [flow_env CHECK_DEF]
read_spef [flow_env CHECK_SPEF]
set block [ord::get_db_block]
puts "inputs: layout [flow_env CHECK_DEF], parasitics [flow_env CHECK_SPEF]"

# measure what each input presents
# The figure counts the pin, its wire and every load on the net, as the driver outside sees them.
set rows {}
set over 0
set worst ""
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    flow_fail "input $port has no net"
  }
  tee -variable text -quiet [list report_net -digits 6 [$net getName]]
  if {![regexp {Total capacitance: [0-9.eE+-]+-([0-9.eE+-]+)} $text -> cap]} {
    flow_fail "no capacitance of $port in the timer's report: $text"
  }
  set verdict [expr {$cap <= $cap_limit ? "met" : "OVER"}]
  if {$cap > $cap_limit} {
    incr over
  }
  if {$worst eq "" || $cap > [lindex $worst 1]} {
    set worst [list $port $cap]
  }
  lappend rows [format "port %-16s %8.2f fF %s" $port [expr {$cap * 1000}] $verdict]
}
if {[llength $rows] == 0} {
  flow_fail "no input port found"
}
set result [format "inputs %d ports, %d over %.1f fF, largest %.2f fF at %s %s" [llength $rows] $over \
  [expr {$cap_limit * 1000}] [expr {[lindex $worst 1] * 1000}] [lindex $worst 0] [expr {$over == 0 ? "PASS" : "FAIL"}]]

# write the report
set stream [open $report w]
puts $stream "# inputs at the slow corner, limit [expr {$cap_limit * 1000}] fF"
puts $stream [join $rows "\n"]
puts $stream $result
close $stream
puts "check $result"
if {$over > 0} {
  exit 1
}
