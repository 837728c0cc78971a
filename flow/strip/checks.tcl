# strip partition placement checks

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan.tcl

# open, failing on constraints that match nothing
flow_open slow
set out [flow_env FLOW_OUT]
file mkdir $out
set results {}

# constraints cover every endpoint
tee -variable setup_log {check_setup -verbose}
set findings [llength [regexp -all -inline -line {^Warning:.*$} $setup_log]]
lappend results [list constraints [expr {$findings == 0}] "$findings check_setup warnings"]

# macros placed legally
set problems [flow_check_macros R0]
lappend results [list macros [expr {[llength $problems] == 0}] "[llength $problems] problems"]

# supplies connected
# The cells are not legal yet, so the grid is checked as a floorplan and the cells by their connections.
set problems [flow_check_supplies {VDD VSS} 0]
lappend results [list supplies [expr {[llength $problems] == 0}] "[llength $problems] problems"]

# scan flops stitched
set open 0
set flops [scan_flops [ord::get_db_block]]
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr open
  }
}
lappend results [list scan [expr {[llength $flops] > 0 && $open == 0}] "[llength $flops] scan flops, $open open"]

# summary
set stream [open $out/checks.rpt w]
set failed 0
foreach result $results {
  lassign $result name pass text
  set word [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failed
  }
  puts $stream "check $name $word $text"
}
close $stream
set stream [open $out/checks.rpt r]
puts [read $stream]
close $stream
if {$failed > 0} {
  file delete $out/checks.rpt
  flow_fail "$failed placement checks"
}
