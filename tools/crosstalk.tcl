# Flat timing with switching neighbours

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/crosstalk_classes.tcl
set corner [flow_env XTALK_CORNER]
set mode [flow_env XTALK_MODE]
set out [flow_env XTALK_OUT]
set checks [flow_env XTALK_CHECKS]
set margin [flow_env XTALK_HOLD_MARGIN]
file mkdir $out
set_thread_count [flow_env FLOW_THREADS]
set start [clock milliseconds]

# read the flat layout of both levels
foreach lib [flow_env FLOW_LIBS_[string toupper $corner]] {
  read_liberty $lib
}
read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_def [flow_env XTALK_DEF]
set ::clock_tree_built 1
flow_read_constraints [flow_env XTALK_SDC]

# annotate the flat parasitics, failing on any driver without them
read_spef [flow_env XTALK_SPEF]
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts $text
  flow_fail "no annotation summary from the timer"
}
if {$bare > 0 || $partial > 0} {
  flow_fail "$bare drivers without parasitics and $partial only in part"
}
flow_step "loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s, every driver annotated"

# time with every coupling grounded
xtalk_tables grounded $mode $corner $checks $margin $out/grounded_${mode}_$corner.rpt

# time with the neighbours that switch within each net's timing window
# Only the crosstalk terms of the sign-off aim are taken: its fitted terms and the virtual clocks
# that follow the tree stay off, so that the grounded and windowed tables differ by crosstalk alone.
set_signoff_aim -coupling 2
set_signoff_parts -fitted_terms 0 -follow_tree 0
flow_step "aim [get_signoff_aim], parts [get_signoff_parts]"
set misses [xtalk_tables windows $mode $corner $checks $margin $out/windows_${mode}_$corner.rpt]
flow_step "timed in [expr {([clock milliseconds] - $start) / 1000.0}] s, $misses ends below zero with windows"
if {$misses > 0} {
  puts "check: crosstalk $mode $corner FAIL, $misses ends below zero with windows"
  exit 1
}
puts "check: crosstalk $mode $corner PASS"
