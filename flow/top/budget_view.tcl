# Partition budget view

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl

if {[llength $argv] != 5} {
  puts "budget: give SOURCE.lib TARGET.lib CORNER CLOCK_REPORT ideal|built"
  exit 1
}
lassign $argv source target corner clock_report stage
if {$stage ni {ideal built}} {
  puts "budget: FAIL stage $stage is neither ideal nor built"
  exit 1
}

proc fail {text} {
  puts "budget: FAIL $text"
  exit 1
}

set stream [open $source r]
set lines [split [read $stream] "\n"]
close $stream

# read the insertion from the view
set in_clk 0
set tree_type ""
set view_insertion {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set in_clk [expr {$name eq $strip_clock_pin}]
  }
  if {$in_clk && [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
    set tree_type $side
  }
  if {$in_clk && $tree_type ne "" && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
    dict set view_insertion $tree_type $value
    set tree_type ""
  }
}

# take the mean insertion from the partition's clock report
# The report gives the mean over the partition's registers as its own flow timed them. A
# view written before the partition had its tree gives no insertion, and then the report
# also gives the clock tree paths for the top's tree builder. A corner missing from the report
# stops the view, because the view's own tree paths are timed at zero slew.
set view_has_tree [expr {[dict exists $view_insertion max] && [dict get $view_insertion max] > 0}]
if {![file exists $clock_report]} {
  fail "no clock report $clock_report for the partition's insertion at corner $corner"
}
set found 0
set stream [open $clock_report r]
foreach line [split [read $stream] "\n"] {
  if {[regexp "corner $corner " $line]
      && [regexp {insertion_min_ns ([0-9.]+)} $line -> insertion_min]
      && [regexp {insertion_max_ns ([0-9.]+)} $line -> insertion_max]
      && [regexp {insertion_mean_ns ([0-9.]+)} $line -> insertion]} {
    set found 1
    break
  }
}
close $stream
if {!$found} {
  fail "$clock_report gives no insertion of the partition's clock at corner $corner"
}
puts [format "budget: %s insertion %.3f to %.3f ns, mean %.3f ns, from %s" $corner $insertion_min $insertion_max $insertion $clock_report]

# derive the figures of each arc
# Before the top's tree the partition's registers are timed as ideal, like the top's own,
# so the ideal view counts no insertion. The top's derates act on the view's delays, so the
# output delays are divided by them to land on the budget.
set offset [expr {$stage eq "built" ? $insertion : 0.0}]
set available [expr {$strip_period - $setup_uncertainty}]
proc figure {pin kind early} {
  global offset available strip_scan_pins strip_scan_budget strip_input_budget strip_output_budget
  global strip_input_hold strip_output_hold hold_uncertainty derate
  set scan 0
  foreach pattern $strip_scan_pins {
    if {[string match $pattern $pin]} {
      set scan 1
    }
  }
  switch $kind {
    setup_rising {
      set budget [expr {$scan ? $strip_scan_budget : $strip_input_budget}]
      return [expr {$available - $budget - $offset}]
    }
    hold_rising {
      return [expr {$offset + $strip_input_hold - $hold_uncertainty}]
    }
    rising_edge {
      if {$early} {
        return [expr {($offset + $strip_output_hold + $hold_uncertainty) / (1.0 - $derate)}]
      }
      set budget [expr {$scan ? $strip_scan_budget : $strip_output_budget}]
      return [expr {($offset + $available - $budget) / (1.0 + $derate)}]
    }
  }
  error "no figure for $kind"
}

# shift a table so that its first entry is the figure
proc shift_table {text value} {
  set numbers [regexp -all -inline {[-0-9.eE+]+(?=[,"])} $text]
  set first [lindex $numbers 0]
  set result ""
  set rest $text
  while {[regexp -indices {[-0-9.eE+]+(?=[,"])} $rest span]} {
    lassign $span from to
    set number [string range $rest $from $to]
    append result [string range $rest 0 [expr {$from - 1}]] [format "%.5f" [expr {$number - $first + $value}]]
    set rest [string range $rest [expr {$to + 1}] end]
  }
  append result $rest
  return $result
}

# rewrite one table of the boundary arcs
proc rewrite {text} {
  global pin kind early table stage insertion_min insertion_max counts view_has_tree
  if {$kind in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
    dict incr counts $kind
    return [shift_table $text [figure $pin $kind $early]]
  }
  if {$kind eq "rising_edge" && $table in {cell_rise cell_fall}} {
    dict incr counts $kind
    dict incr counts [expr {$early ? "early" : "late"}]
    return [shift_table $text [figure $pin $kind $early]]
  }
  if {$stage eq "built" && !$view_has_tree && $kind in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
    dict incr counts clock_tree_path
    return [shift_table $text [expr {$kind eq "min_clock_tree_path" ? $insertion_min : $insertion_max}]]
  }
  return $text
}

# copy the view, rewriting the boundary arcs
set output {}
lappend output "/* Budget view of the rpo_strip partition for the top's flow, corner $corner, $stage clock,"
lappend output "   written by flow/top/budget_view.tcl from $source. */"
set pin ""
set kind ""
set early 0
set table ""
set gathered {}
set counts [dict create setup_rising 0 hold_rising 0 rising_edge 0 early 0 late 0 clock_tree_path 0]
foreach line $lines {
  if {[llength $gathered] > 0 || [regexp {^\s*values\(} $line]} {
    lappend gathered $line
    if {[string first ");" $line] >= 0} {
      lappend output [rewrite [join $gathered "\n"]]
      set gathered {}
    }
    continue
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set kind ""
    set early 0
  } elseif {[regexp {timing_type\s*:\s*([a-z_]+)} $line -> type]} {
    set kind $type
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    # The view gives the early delays of an output in the group with an sdf_cond.
    set early 1
  } elseif {[regexp {^\s*([a-z_]+)\s*\(} $line -> name]} {
    set table $name
  }
  lappend output $line
}

# check that every kind of arc was found
# Without early groups, hold at the top would be timed against the late delays.
foreach kind {setup_rising hold_rising rising_edge early late} {
  if {[dict get $counts $kind] == 0} {
    fail "$source has no $kind tables"
  }
}
if {$stage eq "built" && !$view_has_tree && [dict get $counts clock_tree_path] == 0} {
  fail "$source has no clock tree path on $strip_clock_pin"
}
file mkdir [file dirname $target]
set stream [open $target w]
puts $stream [join $output "\n"]
close $stream
puts [format "budget: wrote %s, tables read: setup %d, hold %d, output %d, clock tree %d" \
  $target [dict get $counts setup_rising] [dict get $counts hold_rising] [dict get $counts rising_edge] \
  [dict get $counts clock_tree_path]]
