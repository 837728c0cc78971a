# Port delays as numbers from the clock port

# read the rising clock arrival at a reference pin, early and late
proc port_reference_arrival {clock name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    flow_fail "reference pin $name matches [llength $pin] pins"
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no rising arrival of $clock at $name"
  }
  return [list $early $late]
}

# turn each delay against a reference pin in written constraints into a number from the clock port
# The open timer takes the pin's late arrival for -max and its early one for -min, so an input
# delay grows by that arrival and an output delay shrinks by it. Returns the lines from
# current_design on, the arrivals by pin and the count of delays turned.
proc port_numbers {raw} {
  set stream [open $raw r]
  set lines [split [read $stream] "\n"]
  close $stream
  set body {}
  set arrivals [dict create]
  set converted 0
  set started 0
  foreach line $lines {
    if {!$started} {
      set started [string match "current_design *" $line]
      if {!$started} {
        continue
      }
    }
    if {[string first "-reference_pin" $line] < 0} {
      lappend body $line
      continue
    }
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command direction value options pin ports]} {
      flow_fail "a reference pin in a line not understood: $line"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [string first "-clock_fall" $options] >= 0} {
      flow_fail "a reference pin without a rising clock: $line"
    }
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [port_reference_arrival $clock $pin]
    }
    lassign [dict get $arrivals $pin] early late
    set sides [regexp -all -inline {\-(?:min|max)\M} $options]
    if {[llength $sides] == 0} {
      set sides {-max -min}
      set options "$options-max "
    }
    foreach side $sides {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set side_options [regsub {\-(?:min|max)\M} $options $side]
      lappend body [format "%s %.6f %s%s" $command $number $side_options $ports]
      incr converted
    }
  }
  if {!$started} {
    flow_fail "no current_design in the written constraints $raw"
  }
  return [list $body $arrivals $converted]
}

# write numbered constraints under a header, one comment line per reference pin
proc port_numbers_write {target header body arrivals} {
  set stream [open $target w]
  foreach line $header {
    puts $stream "# $line"
  }
  dict for {pin times} $arrivals {
    puts $stream [format "# Reference pin %s: arrival %.6f ns early (-min), %.6f ns late (-max)." $pin {*}$times]
  }
  puts $stream [join $body "\n"]
  close $stream
}
