# Flat clock table

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl
source $root/flow/common/session.tcl
source $root/scripts/flat_design.tcl
set corner [flow_env FLAT_CORNER]
set report [flow_env FLAT_REPORT]
file mkdir [file dirname $report]

# load the flat design
set strips [flat_read $corner]
flat_read_constraints [flow_env FLAT_SDC]
set clock [get_name [lindex [all_clocks] 0]]

# read the rising arrival at a pin, early and late
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($::clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no rising arrival of $::clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# the level that holds an instance
proc level_of {name} {
  foreach strip $::strips {
    if {[string first "[get_full_name $strip]/" $name] == 0} {
      return [get_full_name $strip]
    }
  }
  return top
}

# collect the sinks of both levels
# Clock gates pass the clock on and are no sinks. The SRAMs are no registers to the timer,
# so their clock pins are found by the pins' own kind.
set flops [dict create]
foreach pin [all_registers -clock_pins -rise_clock $clock] {
  set name [get_full_name $pin]
  dict lappend flops [level_of $name] [arrival $pin]
}
set srams {}
foreach inst [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend srams [list [get_full_name $pin] {*}[arrival $pin]]
    }
  }
}
if {[llength $srams] == 0 || [dict size $flops] == 0} {
  flow_fail "no SRAM clock pins or no flops found"
}
puts "flat: [llength $srams] SRAM clock pins, [tcl::mathop::+ {*}[lmap {key items} $flops {llength $items}]] flops"

# find each partition's clock entry, the first cells on its clock pin
set entries {}
foreach strip $strips {
  set name [get_full_name $strip]
  set loads [get_pins -quiet -of_objects [get_nets $name/$strip_clock_pin] -filter "direction == input"]
  if {[llength $loads] == 0} {
    flow_fail "no cell on the clock pin of $name"
  }
  set first ""
  foreach load $loads {
    lassign [arrival $load] early late
    if {$first eq "" || $late > [lindex $first 2]} {
      set first [list [get_full_name $load] $early $late]
    }
  }
  lappend entries [list $name {*}$first]
}

# write the table
set middles {}
set lates {}
set stream [open $report w]
puts $stream "# clock $clock, corner $corner, arrivals in ns from the clock port, early and late"
puts $stream [format "%-12s %-48s %8s %8s" level point early late]
foreach entry $entries {
  lassign $entry name pin early late
  puts $stream [format "%-12s %-48s %8.3f %8.3f" $name "$strip_clock_pin pin ($pin)" $early $late]
}
foreach item [lsort -index 0 $srams] {
  lassign $item name early late
  puts $stream [format "%-12s %-48s %8.3f %8.3f" [level_of $name] $name $early $late]
  lappend middles [expr {($early + $late) / 2}]
  lappend lates $late
}
foreach level [lsort [dict keys $flops]] {
  set items [dict get $flops $level]
  set level_middles [lmap item $items {expr {([lindex $item 0] + [lindex $item 1]) / 2}}]
  set level_lates [lmap item $items {lindex $item 1}]
  lappend middles {*}$level_middles
  lappend lates {*}$level_lates
  puts $stream [format "%-12s %-48s %8.3f %8.3f" $level "[llength $items] flops, least and most" \
    [tcl::mathfunc::min {*}$level_middles] [tcl::mathfunc::max {*}$level_middles]]
}
set insertion [tcl::mathfunc::max {*}$lates]
set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
set insertion_pass [expr {$insertion <= $clock_insertion_limit}]
set skew_pass [expr {$skew <= $clock_skew_limit}]
set lines [list \
  [format "clock_table %s insertion_ns %.3f limit %.1f %s" $corner $insertion $clock_insertion_limit [expr {$insertion_pass ? "PASS" : "FAIL"}]] \
  [format "clock_table %s skew_ns %.3f limit %.1f %s" $corner $skew $clock_skew_limit [expr {$skew_pass ? "PASS" : "FAIL"}]]]
foreach line $lines {
  puts $stream $line
  puts "check $line"
}
close $stream
if {!$insertion_pass || !$skew_pass} {
  puts "check: clock table FAIL"
  exit 1
}
puts "check: clock table PASS"
