# Flat timing with switching neighbours

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/crosstalk_classes.tcl
source $root/tools/crosstalk_design.tcl
set corner [flow_env XTALK_CORNER]
set mode [flow_env XTALK_MODE]
set out [flow_env XTALK_OUT]
set checks [flow_env XTALK_CHECKS]
set margin [flow_env XTALK_HOLD_MARGIN]
file mkdir $out
set_thread_count [flow_env FLOW_THREADS]
set start [clock milliseconds]

# read the flat layout of both levels and its parasitics
xtalk_load $corner [flow_env XTALK_DEF] [flow_env XTALK_SDC] [flow_env XTALK_SPEF]
flow_step "loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s, every driver annotated"

# time with every coupling grounded
xtalk_tables grounded $mode $corner $checks $margin $out/grounded_${mode}_$corner.rpt

# time with the neighbours that switch within each net's timing window
xtalk_windows
set misses [xtalk_tables windows $mode $corner $checks $margin $out/windows_${mode}_$corner.rpt]
flow_step "timed in [expr {([clock milliseconds] - $start) / 1000.0}] s, peak [xtalk_peak_mb] MB, $misses ends below zero with windows"
if {$misses > 0} {
  puts "check: crosstalk $mode $corner FAIL, $misses ends below zero with windows"
  exit 1
}
puts "check: crosstalk $mode $corner PASS"
