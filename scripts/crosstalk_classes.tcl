# Path classes and clock figures of the flat design

# the partition instance that holds a pin, or top
proc xtalk_level {name} {
  if {[regexp {^(u_strip[0-9]+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# class of a path by its start and end
# Ends at a clock gate or an SRAM pin are classed by the end alone, the rest by the levels of both.
proc xtalk_class {start end} {
  set cell [get_cells -quiet -of_objects $end]
  if {$cell ne ""} {
    set ref [get_property $cell ref_name]
    if {[string match *lgcp* $ref]} {
      return clock
    }
    if {[get_property $cell is_memory]} {
      return sram
    }
  }
  set from [xtalk_level [get_full_name $start]]
  set to [xtalk_level [get_full_name $end]]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq "top"} {
    return top_to_partition
  }
  if {$to eq "top"} {
    return partition_to_top
  }
  if {$from eq $to} {
    return partition
  }
  return partition_to_partition
}

# worst path of every end on one side, as {end start slack class}
proc xtalk_ends {side} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      flow_fail "no slack on the path to [get_full_name $end]"
    }
    lappend rows [list [get_full_name $end] [get_full_name $start] $slack [xtalk_class $start $end]]
  }
  if {[llength $rows] == 0} {
    flow_fail "no $side path ends found"
  }
  return $rows
}

# summary lines of one check, with a file of the ends below the limit given
# Each line holds the class, the worst slack, the ends below zero and below the margin, and all ends.
proc xtalk_summary {stream label rows margin keep_below ends_stream} {
  set classes [dict create]
  foreach row $rows {
    lassign $row end start slack class
    if {![dict exists $classes $class]} {
      dict set classes $class [list $slack 0 0 0]
    }
    lassign [dict get $classes $class] worst below_zero below_margin count
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0.0} {
      incr below_zero
    }
    if {$slack < $margin} {
      incr below_margin
    }
    dict set classes $class [list $worst $below_zero $below_margin $count]
    if {$slack < $keep_below} {
      puts $ends_stream [format "%s %s %.4f %s %s" $label $class $slack $end $start]
    }
  }
  set misses 0
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] worst below_zero below_margin count
    puts $stream [format "class %s %s worst_ns %.4f below_zero %d below_margin %d ends %d" $label $class $worst $below_zero $below_margin $count]
    incr misses $below_zero
  }
  return $misses
}

# rising clock arrival at a pin, early and late
proc xtalk_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# insertion and skew over the flops and SRAM clock pins of both levels
# Insertion is the latest late arrival, and skew the spread of the sinks' mean arrivals, as in the
# flat clock table.
proc xtalk_clock {clock} {
  set lates {}
  set middles {}
  set sinks 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    lassign [xtalk_arrival $pin $clock] early late
    lappend lates $late
    lappend middles [expr {($early + $late) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    flow_fail "no clock pins of $clock found"
  }
  return [list [tcl::mathfunc::max {*}$lates] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] $sinks]
}

# the whole table of one analysis: setup or hold, one mode and corner
proc xtalk_tables {analysis mode corner checks margin report} {
  set stream [open $report w]
  set ends_stream [open [file rootname $report].ends w]
  set misses 0
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set label "$analysis $mode $corner $check"
    set rows [xtalk_ends $side]
    set check_margin [expr {$check eq "setup" ? 0.0 : $margin}]
    set found [xtalk_summary $stream $label $rows $check_margin 0.3 $ends_stream]
    set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    puts $stream [format "check %s worst_ns %.4f below_zero %d %s" $label $worst $found [expr {$found ? "FAIL" : "PASS"}]]
    puts [format "check %s worst_ns %.4f below_zero %d %s" $label $worst $found [expr {$found ? "FAIL" : "PASS"}]]
    incr misses $found
  }
  set clock [get_name [lindex [all_clocks] 0]]
  lassign [xtalk_clock $clock] insertion skew sinks
  puts $stream [format "clock %s %s %s insertion_ns %.4f skew_ns %.4f sinks %d" $analysis $mode $corner $insertion $skew $sinks]
  puts [format "clock %s %s %s insertion_ns %.4f skew_ns %.4f sinks %d" $analysis $mode $corner $insertion $skew $sinks]
  close $ends_stream
  close $stream
  return $misses
}

# peak resident memory of this session in MB
proc xtalk_peak_mb {} {
  set stream [open /proc/self/status]
  set text [read $stream]
  close $stream
  if {![regexp -line {^VmHWM:\s+(\d+) kB} $text -> peak]} {
    flow_fail "no peak memory in /proc/self/status"
  }
  return [expr {$peak / 1024}]
}
