# Worst paths with their neighbours

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/crosstalk_classes.tcl
source $root/tools/crosstalk_design.tcl
set corner [flow_env XTALK_CORNER]
set report [flow_env XTALK_REPORT]
set partners [flow_env XTALK_PARTNERS]
set_thread_count [flow_env FLOW_THREADS]
set start [clock milliseconds]

# read the ends, one check and end pin a line
set ends {}
set stream [open [flow_env XTALK_ENDS]]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} {
    lappend ends $line
  } elseif {[string trim $line] ne ""} {
    flow_fail "line not understood in [flow_env XTALK_ENDS]: $line"
  }
}
close $stream
if {[llength $ends] == 0} {
  flow_fail "no ends listed in [flow_env XTALK_ENDS]"
}

# read the flat layout with its couplings by pairs
xtalk_load $corner [flow_env XTALK_DEF] [flow_env XTALK_SDC] [flow_env XTALK_SPEF] -keep_capacitive_coupling
xtalk_windows

# rising and falling window of a pin, as text
proc window {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {r (\S+) f (\S+)} $text -> rise fall]} {
    return "none"
  }
  return "r $rise f $fall"
}

# the driver pin of a net
proc driver_pin {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $pins 0]
}

# the largest couplings of a net, as {name fF} pairs
proc couplings {net count} {
  with_output_to_variable text [list report_net_couplings -digits 3 [get_full_name $net]]
  if {![regexp {coupled ([0-9.]+)} $text -> coupled] || ![regexp {: ([0-9.]+) fF} $text -> total]} {
    flow_fail "no couplings of [get_full_name $net]: $text"
  }
  set pairs {}
  foreach line [lrange [split $text "\n"] 1 end] {
    if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
      lappend pairs [list [string map {\\ {}} [lindex $line 0]] [lindex $line 1]]
    }
  }
  return [list $total $coupled [lrange [lsort -real -decreasing -index 1 $pairs] 0 [expr {$count - 1}]]]
}

# a pin, or a port where the name is one
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  return [expr {$found eq "" ? [get_ports $name] : $found}]
}

# the points of a path as {pin arrival}
proc points_of {path} {
  lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
}

# each end's path with windows, and its nets' neighbours and windows
set paths {}
foreach item $ends {
  lassign $item check end
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $side -to [get_pins $end]] 0]
  if {$path eq ""} {
    flow_fail "no $check path to $end"
  }
  set points [points_of $path]
  set nets {}
  foreach point $points {
    set pin [get_pins -quiet [lindex $point 0]]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    lassign [couplings $net $partners] total coupled largest
    set neighbours [lmap pair $largest {
      lassign $pair name value
      set other [get_nets -quiet $name]
      set driver [expr {$other eq "" ? "" : [driver_pin $other]}]
      list $name $value [expr {$driver eq "" ? "none" : [window $driver]}]
    }]
    dict set nets [lindex $point 0] [list [get_full_name $net] $total $coupled [window $pin] $neighbours]
  }
  lappend paths [list $check $end $side [get_full_name [get_property $path startpoint]] \
    [get_property $path slack] $points $nets]
}
flow_step "read [llength $paths] paths with windows in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# the same paths with every coupling grounded
set_signoff_aim -off
set stream [open $report w]
foreach item $paths {
  lassign $item check end side startpoint slack points nets
  set through {}
  foreach point [lrange $points 1 end-1] {
    lappend through -through [pin_or_port [lindex $point 0]]
  }
  set grounded [lindex [find_timing_paths -path_delay $side -from [pin_or_port $startpoint] {*}$through -to [get_pins $end]] 0]
  if {$grounded eq ""} {
    flow_fail "no grounded $check path from $startpoint to $end"
  }
  set arrivals [dict create]
  foreach point [points_of $grounded] {
    dict set arrivals {*}$point
  }
  puts $stream [format "path %s %s windows_ns %+.3f grounded_ns %+.3f from %s" $check $end $slack \
    [get_property $grounded slack] $startpoint]

  # each stage's change of delay, harmful first
  # The launch stage's change is its output's, since the clock arrives alike in both timings.
  set stages {}
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {[dict exists $nets $pin] && [dict exists $arrivals $pin]} {
      set change [expr {$arrival - [dict get $arrivals $pin]}]
      if {$previous ne "" && [dict exists $arrivals [lindex $previous 0]]} {
        set change [expr {$change - ([lindex $previous 1] - [dict get $arrivals [lindex $previous 0]])}]
      }
      lappend stages [list $pin [expr {$side eq "max" ? $change : -$change}]]
    }
    set previous $point
  }
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    lassign $stage pin change
    lassign [dict get $nets $pin] net total coupled own neighbours
    set text [join [lmap neighbour $neighbours {format "%s %.2f fF (%s)" {*}$neighbour}] ", "]
    puts $stream [format "  stage %s net %s loss_ns %.3f coupled %.2f of %.2f fF window %s" $pin $net $change \
      $coupled $total $own]
    puts $stream "    neighbours $text"
  }
}
close $stream
flow_step "wrote $report in [expr {([clock milliseconds] - $start) / 1000.0}] s, peak [xtalk_peak_mb] MB"
