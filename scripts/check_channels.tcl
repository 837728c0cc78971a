# Partition channel check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl
source $root/flow/common/session.tcl

set failures 0
set lines {}
proc result {pass text} {
  set line [format "check channels %s %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
  lappend ::lines $line
  puts $line
  if {!$pass} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# read the layout
puts "check: reading [flow_env FLOW_DEF]"
read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_DEF]
set block [ord::get_db_block]

# find the partitions, west to east
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $strip_master} {
    lappend strips [list $inst [[$inst getBBox] xMin]]
  }
}
set strips [lmap item [lsort -integer -index 1 $strips] {lindex $item 0}]
result [expr {[llength $strips] == 4}] "[llength $strips] partitions placed, 4 expected"

# check that every partition is placed in one row
set bottom ""
foreach inst $strips {
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  result $placed "[$inst getName] is [$inst getPlacementStatus]"
  if {$bottom eq ""} {
    set bottom [[$inst getBBox] yMin]
  }
  result [expr {[[$inst getBBox] yMin] == $bottom}] [format "%s south edge at %.2f um" [$inst getName] [um [[$inst getBBox] yMin]]]
}

# measure the channels between neighbours
for {set index 1} {$index < [llength $strips]} {incr index} {
  set west [lindex $strips [expr {$index - 1}]]
  set east [lindex $strips $index]
  set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set pass [expr {$width >= 0.0 && $width <= $channel_limit}]
  result $pass [format "%s to %s %.2f um, limit %.2f um" [$west getName] [$east getName] $width $channel_limit]
}

# write the report
set stream [open [flow_env FLOW_REPORT] w]
puts $stream [join $lines "\n"]
close $stream
if {$failures > 0} {
  puts "check: channels FAIL, $failures findings"
  exit 1
}
puts "check: channels PASS"
