# ECO targets of the top

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
package require json
set cap_limit [flow_env ECO_CAP_LIMIT]
set clock_ports [flow_env ECO_CLOCK_PORTS]
set report [flow_env ECO_REPORT]
file mkdir [file dirname $report]
set results {}

# read the changed layout with its extracted wires at the slow corner
flow_read_libraries slow
read_def [flow_env ECO_DEF]
read_spef [flow_env ECO_SPEF]
set block [ord::get_db_block]
puts "eco: layout [flow_env ECO_DEF], parasitics [flow_env ECO_SPEF]"

# check the capacitance that each input presents
set rows {}
set over 0
set worst ""
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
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
lappend results [format "eco input_cap %d ports, %d over %.1f fF, largest %.2f fF at %s %s" [llength $rows] $over \
  [expr {$cap_limit * 1000}] [expr {[lindex $worst 1] * 1000}] [lindex $worst 0] [expr {$over == 0 ? "PASS" : "FAIL"}]]

# read the placed cells of the start layout
# Fill cells are left out on both sides, since the buffers stand in their place.
proc is_fill {master} {
  return [string match *_fill_* $master]
}
set stream [open [flow_env ECO_START_DEF] r]
set start [dict create]
set inside 0
set entry ""
while {[gets $stream line] >= 0} {
  if {!$inside} {
    set inside [regexp {^COMPONENTS \d+ ;} $line]
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    set inside 2
    break
  }
  append entry " $line"
  if {![string match "*;" [string trim $line]]} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> name master x y orient]} {
    flow_fail "a component of the start layout not understood: [string trim $entry]"
  }
  if {![is_fill $master]} {
    set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
    dict set start [string map {\\ {}} $name] [list $master $x $y $orient]
  }
  set entry ""
}
close $stream
if {$inside != 2} {
  flow_fail "no components in [flow_env ECO_START_DEF]"
}
puts "eco: [dict size $start] placed cells in [flow_env ECO_START_DEF], fill left out"

# compare them with the changed layout
set added {}
set moved {}
set resized {}
set seen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $start $name]} {
    lappend added $inst
    continue
  }
  dict set seen $name 1
  lassign [dict get $start $name] old_master x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {$master ne $old_master} {
    lappend resized $name
  }
}
set removed [lmap name [dict keys $start] {expr {[dict exists $seen $name] ? [continue] : $name}}]

# find the buffers that each input now drives
set buffered {}
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]] {
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {$inst in $added && [get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]} {
    lappend buffered [list $port [$inst getName]]
  }
}
set strays [lmap inst $added {expr {[lsearch -index 1 $buffered [$inst getName]] >= 0 ? [continue] : [$inst getName]}}]
set count_pass [expr {[llength $added] == [llength $buffered] && [llength $strays] == 0 && [llength $buffered] > 0}]
lappend results [format "eco cells_added %d, ports_buffered %d, other added %d %s" [llength $added] [llength $buffered] \
  [llength $strays] [expr {$count_pass ? "PASS" : "FAIL"}]]
set held_pass [expr {[llength $removed] == 0 && [llength $moved] == 0 && [llength $resized] == 0}]
lappend results [format "eco start_cells removed %d, moved %d, resized %d %s" [llength $removed] [llength $moved] \
  [llength $resized] [expr {$held_pass ? "PASS" : "FAIL"}]]

# compare with the figures of sign-off's frozen check
set stream [open [flow_env ECO_SIGNOFF_REPORT] r]
set figures [dict get [json::json2dict [read $stream]] figures]
close $stream
set expected [dict create cells_added [llength $buffered] cells_removed 0 cells_moved 0 cells_resized 0]
set apart {}
dict for {key value} $expected {
  if {![dict exists $figures $key]} {
    flow_fail "sign-off's report [flow_env ECO_SIGNOFF_REPORT] has no figure $key"
  }
  if {[dict get $figures $key] != $value} {
    lappend apart "$key [dict get $figures $key] against $value"
  }
}
lappend results [format "eco signoff_figures cells_added %s, cells_removed %s, cells_moved %s, cells_resized %s%s %s" \
  [dict get $figures cells_added] [dict get $figures cells_removed] [dict get $figures cells_moved] \
  [dict get $figures cells_resized] [expr {[llength $apart] > 0 ? " ([join $apart {, }])" : ""}] \
  [expr {[llength $apart] == 0 ? "PASS" : "FAIL"}]]

# write the report
set stream [open $report w]
puts $stream "# inputs at the slow corner, limit [expr {$cap_limit * 1000}] fF"
puts $stream [join $rows "\n"]
foreach item $buffered {
  puts $stream "buffered [lindex $item 0] [lindex $item 1]"
}
foreach name [concat $strays $removed $moved $resized] {
  puts $stream "changed $name"
}
foreach line $results {
  puts $stream $line
  puts "check $line"
}
close $stream
if {[llength [lsearch -all $results *FAIL]] > 0} {
  puts "check: eco FAIL"
  exit 1
}
puts "check: eco PASS"
