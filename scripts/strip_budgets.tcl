# Partition port budgets

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl

if {[llength $argv] < 3} {
  puts "budgets: give TARGET PROCEDURES MODE=SDC..."
  exit 1
}
set argv [lassign $argv target procedures]

proc fail {text} {
  puts "budgets: FAIL $text"
  exit 1
}

# read one SDC with the port delays recorded
# Each SDC command runs as a stub in an interpreter of its own, so an SDC that calls any
# command the stubs do not know fails here instead of losing a budget.
proc read_budgets {mode sdc procedures} {
  set reader [interp create]
  $reader eval {
    set ::records {}
    set ::sourced {}
    # Keep bus subscripts such as scan_in[*] as text, as an SDC reader does.
    rename unknown {}
    proc unknown {name args} {
      if {[llength $args] == 0 && [regexp {^[0-9*:]+$} $name]} {
        return "\[$name\]"
      }
      error "invalid command name \"$name\""
    }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc get_clocks {patterns} { return [list clocks $patterns] }
    proc all_outputs {} { return [list outputs *] }
    proc current_design {} { return design }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      lappend ::records [list clock [lindex $args [expr {[lsearch $args -period] + 1}]]]
    }
    proc set_clock_uncertainty {args} {
      lappend ::records [list uncertainty [lindex $args 0] [lindex $args 1]]
    }
    foreach command {set_timing_derate set_case_analysis set_driving_cell set_load set_max_fanout} {
      proc $command {args} {}
    }
    proc set_input_delay {args} { lappend ::records [list input {*}$args] }
    proc set_output_delay {args} { lappend ::records [list output {*}$args] }
  }
  $reader eval {rename source {}}
  $reader alias source apply {{allowed file} {
    if {[file normalize $file] ne [file normalize $allowed]} {
      fail "the SDC sources $file"
    }
  }} $procedures
  if {[catch {$reader eval [list ::apply {{file} {
    set stream [open $file r]
    set text [read $stream]
    close $stream
    uplevel #0 $text
  }} $sdc]} message]} {
    fail "$sdc: $message"
  }
  set records [$reader eval {set ::records}]
  interp delete $reader
  return $records
}

# collect the budgets of every mode
set rows {}
set periods {}
foreach item $argv {
  if {![regexp {^([a-z]+)=(.+)$} $item -> mode sdc]} {
    fail "$item is not MODE=SDC"
  }
  if {![file exists $sdc]} {
    fail "no SDC $sdc"
  }
  foreach record [read_budgets $mode $sdc $procedures] {
    set record [lassign $record kind]
    switch $kind {
      clock {
        dict set periods $mode period $record
      }
      uncertainty {
        dict set periods $mode [string trimleft [lindex $record 0] -] [lindex $record 1]
      }
      input - output {
        set ports [lindex $record end]
        if {[lindex $ports 0] ne "ports"} {
          fail "$sdc: a $kind delay on [lindex $ports 0], not on ports"
        }
        set options [lrange $record 0 end-1]
        set side [expr {"-max" in $options ? "max" : ("-min" in $options ? "min" : "")}]
        if {$side eq ""} {
          fail "$sdc: a $kind delay without -min or -max"
        }
        set value [lindex $options [expr {[lsearch $options -$side] + 1}]]
        if {![string is double -strict $value]} {
          fail "$sdc: $kind delay $value is no number"
        }
        foreach pattern [lindex $ports 1] {
          dict set rows $mode $pattern direction $kind
          dict set rows $mode $pattern $side $value
        }
      }
    }
  }
  if {![dict exists $rows $mode]} {
    fail "$sdc sets no port delay"
  }
}

# hold the SDCs to the top's settings, which the budget views are written from
set mismatches 0
dict for {mode patterns} $rows {
  dict for {pattern row} $patterns {
    foreach side {min max} {
      if {![dict exists $row $side]} {
        fail "$mode $pattern has no -$side delay"
      }
    }
    set scan 0
    foreach scan_pattern $strip_scan_pins {
      if {[string match $scan_pattern [string map [list {[*]} {}] $pattern]]} {
        set scan 1
      }
    }
    set direction [dict get $row direction]
    if {$scan} {
      set max $strip_scan_budget
    } elseif {$direction eq "input"} {
      set max $strip_input_budget
    } else {
      set max $strip_output_budget
    }
    set min [expr {$direction eq "input" ? $strip_input_hold : $strip_output_hold}]
    if {abs([dict get $row max] - $max) > 1e-6 || abs([dict get $row min] - $min) > 1e-6} {
      puts [format "budgets: %s %s is %s, %s in the SDC and %s, %s in the top's settings" \
        $mode $pattern [dict get $row min] [dict get $row max] $min $max]
      incr mismatches
    }
  }
}
if {$mismatches > 0} {
  fail "$mismatches pin groups differ between the partition's SDC and the top's settings"
}

# write the table
set stream [open $target w]
puts $stream "# rpo_strip port budgets"
puts $stream "# Written by scripts/strip_budgets.tcl from flow/top/settings.tcl and [join [lmap item $argv {lindex [split $item =] 1}] {, }]."
puts $stream "# Delays are in ns and count from the partition's mean clock arrival at its registers, as"
puts $stream "# set_input_delay and set_output_delay do. The top delivers an input no later than max and"
puts $stream "# changes it no earlier than min. An output delay is what the top's capture needs, max for"
puts $stream "# setup and min for hold."
puts $stream ""
puts $stream "set strip_budget_clock $strip_clock_pin"
dict for {mode figures} $periods {
  foreach key {period setup hold} {
    if {![dict exists $figures $key]} {
      fail "the $mode SDC gives no clock $key"
    }
  }
  puts $stream [format "set strip_budget_period(%s) %s" $mode [dict get $figures period]]
  puts $stream [format "set strip_budget_uncertainty(%s) {%s %s}" $mode [dict get $figures hold] [dict get $figures setup]]
}
puts $stream ""
puts $stream "# mode, direction, pins, min, max"
puts $stream "set strip_budgets {"
set count 0
dict for {mode patterns} $rows {
  dict for {pattern row} $patterns {
    puts $stream [format "  %-6s %-7s %-14s %4s %4s" $mode [dict get $row direction] [list $pattern] [dict get $row min] [dict get $row max]]
    incr count
  }
}
puts $stream "}"
close $stream
puts "budgets: wrote $target, $count pin groups in [dict size $rows] modes"
