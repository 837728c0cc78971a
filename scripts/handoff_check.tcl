# Hand-off constraints and views against sign-off

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/flat_design.tcl
set folder [flow_env HANDOFF_DIR]
set corner [flow_env HANDOFF_CORNER]
set mode [flow_env HANDOFF_MODE]
set tolerance [flow_env HANDOFF_TOLERANCE]
set view [flow_env HANDOFF_VIEW]
set per_port [expr {[info exists ::env(HANDOFF_PER_PORT)] && $::env(HANDOFF_PER_PORT) eq "1"}]
set report [flow_env HANDOFF_REPORT]
set work [flow_env HANDOFF_WORK]
set design rpo_top
set sdc $folder/$design.$mode.$corner.sdc
file mkdir [file dirname $report] $work

# load the signed-off layout with its parasitics, as sign-off times it
if {$view eq "layout"} {
  foreach lib [flow_env FLOW_LIBS_[string toupper $corner]] {
    read_liberty $lib
  }
  read_db [flow_env HANDOFF_ODB]
  read_spef [flow_env HANDOFF_SPEF]
  set copy $sdc
} elseif {$view eq "abstract"} {

  # load the abstract, the timing view of this corner and the cells that the drivers name
  read_lef [flow_env FLOW_TECH_LEF]
  read_lef [flow_env FLOW_CELL_LEF]
  read_lef $folder/$design.lef
  read_liberty [flow_env HANDOFF_CELL_LIB]
  read_liberty $folder/${design}_$corner.lib
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    flow_fail "$folder/$design.lef gives no macro $design"
  }

  # wrap the block in a netlist of its own, every pin on a port of the same name
  set widths [dict create]
  set directions [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$term getIoType]]
    dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
  }
  set wrapper $work/chip_$corner.v
  set stream [open $wrapper w]
  puts $stream "module chip ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set top [dict get $widths $name]
    puts $stream [format "  %s %s%s;" $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}] $name]
  }
  puts $stream "  $design u_block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design chip
  puts "handoff: [dict size $directions] ports wrapped around $design"

  # leave out the constraints' current_design line, which names the block, not the wrapper
  set copy $work/chip_$mode.$corner.sdc
  set stream [open $sdc r]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^current_design }]
  close $stream
  set stream [open $copy w]
  puts $stream [join $lines "\n"]
  close $stream
} else {
  flow_fail "view $view is neither layout nor abstract"
}

# read the hand-off's constraints, failing on any finding
flat_read_constraints $copy

# read sign-off's slack of each port, the worst over the paths it records for the port
proc read_signoff {file} {
  if {![file exists $file]} {
    flow_fail "no sign-off slacks $file"
  }
  set slacks [dict create]
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7} {
      flow_fail "a sign-off slack line not understood: $line"
    }
    lassign $fields - - kind - slack end start
    switch $kind {
      setup - hold {
        if {[string first / $start] >= 0} {
          continue
        }
        set key [list $kind $start]
      }
      "output setup" - "output hold" {
        set key [list [lindex $kind 1] $end]
      }
      default {
        continue
      }
    }
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $stream
  return $slacks
}
set signoff [read_signoff [flow_env HANDOFF_SIGNOFF_SLACKS]]

# time every port and set it beside sign-off's figure
# On the layout every port must agree, since the constraints are sign-off's own in numbers. Through
# the abstract the block's boundary slack, the worst over its ports, must agree. A port whose wire
# inside the block is long sees its driver load a lumped capacitance there, so single ports may
# differ by more, and they are counted. With HANDOFF_PER_PORT=1 every port must agree through the
# abstract too, and each port that sign-off and the views do not both time fails.
set rows {}
set results {}
set timed [dict create]
foreach {side check} {max setup min hold} {
  set compared 0
  set beyond 0
  set ports_beyond {}
  set unmatched {}
  set view_worst ""
  set signoff_worst ""
  set apart ""
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![dict exists $signoff [list $check $name]]} {
      lappend rows [format "%-16s %-6s %-5s %8.3f %8s %8s" $name $direction $check $slack - -]
      lappend unmatched "$name has no sign-off slack"
      continue
    }
    set reference [dict get $signoff [list $check $name]]
    set difference [expr {$slack - $reference}]
    lappend rows [format "%-16s %-6s %-5s %8.3f %8.3f %+8.3f" $name $direction $check $slack $reference $difference]
    dict set timed $check $name 1
    incr compared
    if {abs($difference) > $tolerance} {
      incr beyond
      lappend ports_beyond [format "%s beyond %.3f: %s %.3f, sign-off %.3f, difference %+.3f" \
        $name $tolerance $view $slack $reference $difference]
    }
    if {$view_worst eq "" || $slack < [lindex $view_worst 1]} {
      set view_worst [list $name $slack]
    }
    if {$signoff_worst eq "" || $reference < [lindex $signoff_worst 1]} {
      set signoff_worst [list $name $reference]
    }
    if {$apart eq "" || abs($difference) > abs([lindex $apart 1])} {
      set apart [list $name $difference]
    }
  }
  if {$compared == 0} {
    flow_fail "no port's $check slack could be set beside sign-off's"
  }
  dict for {key -} $signoff {
    lassign $key kind name
    if {$kind eq $check && ![dict exists $timed $check $name]} {
      lappend unmatched "$name has a sign-off slack but no path through the $view"
    }
  }
  set difference [expr {[lindex $view_worst 1] - [lindex $signoff_worst 1]}]
  set pass [expr {abs($difference) <= $tolerance && ($view eq "abstract" || $beyond == 0)}]
  if {$per_port && ($beyond > 0 || [llength $unmatched] > 0)} {
    set pass 0
  }
  lappend results [format "handoff %s %s %s %-5s worst %.3f at %s, sign-off %.3f at %s, difference %+.3f, limit %.3f" \
    $view $mode $corner $check [lindex $view_worst 1] [lindex $view_worst 0] [lindex $signoff_worst 1] [lindex $signoff_worst 0] \
    $difference $tolerance]
  if {$per_port} {
    foreach line [concat $ports_beyond $unmatched] {
      lappend results "handoff $view $mode $corner $check port $line"
    }
  }
  lappend results [format "handoff %s %s %s %-5s %d ports compared, %d beyond %.3f%s, largest %+.3f at %s %s" \
    $view $mode $corner $check $compared $beyond $tolerance [expr {$per_port ? " per port" : ""}] \
    [lindex $apart 1] [lindex $apart 0] [expr {$pass ? "PASS" : "FAIL"}]]
}

# write the table
set stream [open $report w]
puts $stream "# $design $mode at $corner: port slack on the $view against sign-off, in ns"
puts $stream [format "%-16s %-6s %-5s %8s %8s %8s" port dir check $view sign-off diff]
puts $stream [join $rows "\n"]
foreach line $results {
  puts $stream $line
  puts "check $line"
}
close $stream
if {[llength [lsearch -all $results *FAIL]] > 0} {
  puts "check: hand-off $view FAIL"
  exit 1
}
puts "check: hand-off $view PASS"
