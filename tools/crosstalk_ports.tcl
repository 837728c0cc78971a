# Port paths with switching neighbours, against the hand-off's port budget
#
# Reads the flat layout of both levels with the hand-off's constraints of one corner, whose port
# delays count from the clock edge at the clk port, and gives the worst slack of the paths from
# each input and to each output, grounded and with timing windows. A port whose paths the mode
# leaves untimed (held by case analysis) is listed as such. The session saves no database.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/tools/crosstalk_design.tcl
set corner [flow_env XTALK_CORNER]
set checks [flow_env XTALK_CHECKS]
set report [flow_env XTALK_REPORT]
set clock_port [flow_env XTALK_CLOCK_PORT]
set_thread_count [flow_env FLOW_THREADS]
set start [clock milliseconds]

xtalk_load $corner [flow_env XTALK_DEF] [flow_env XTALK_SDC] [flow_env XTALK_SPEF]

# every signal port but the clock, with its direction
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq $clock_port} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  if {$direction ni {input output}} {
    flow_fail "port $name has direction $direction"
  }
  lappend ports [list $name $direction]
}
if {[llength $ports] == 0} {
  flow_fail "no ports found"
}

# the worst slack of one port's paths, or "untimed"
proc port_slack {name direction check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $through [get_ports $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return untimed
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return untimed
  }
  return [format %.4f $slack]
}

proc port_pass {analysis} {
  global ports checks
  set found {}
  foreach entry $ports {
    lassign $entry name direction
    foreach check $checks {
      dict set found $name,$check [port_slack $name $direction $check]
    }
  }
  return $found
}

set grounded [port_pass grounded]
xtalk_windows
set windows [port_pass windows]

# one line a port and check, then the worst of each pin group
set stream [open $report.part w]
puts $stream "# port paths, func mode, $corner corner, [file tail [flow_env XTALK_SDC]]: slack in ns grounded and with timing windows"
set groups {}
set untimed {}
foreach entry $ports {
  lassign $entry name direction
  regsub {\[[0-9]+\]$} $name {} group
  foreach check $checks {
    set g [dict get $grounded $name,$check]
    set w [dict get $windows $name,$check]
    puts $stream [format "port %s %s %s %s %s grounded %s windows %s" $name $group $direction $check $corner $g $w]
    if {$g eq "untimed" || $w eq "untimed"} {
      if {$g ne $w} {
        flow_fail "$name $check is timed in one analysis only: grounded $g, windows $w"
      }
      lappend untimed $name,$check
      continue
    }
    set key $group,$check
    if {![dict exists $groups $key] || $w < [lindex [dict get $groups $key] 1]} {
      dict set groups $key [list $name $w $g]
    }
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign [split $key ,] group check
  lassign [dict get $groups $key] name w g
  puts $stream [format "group %s %s %s worst_windows %s at %s grounded %s" $group $check $corner $w $name $g]
}
puts $stream "untimed [llength $untimed] [join $untimed { }]"
close $stream
if {[dict size $groups] == 0} {
  flow_fail "no port path is timed in $report.part"
}
file rename -force $report.part $report
flow_step "[llength $ports] ports, [dict size $groups] group checks, [llength $untimed] port checks untimed, in [expr {([clock milliseconds] - $start) / 1000.0}] s"
