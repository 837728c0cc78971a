# Flat timing with couplings doubled late and dropped early

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/flat_design.tcl
source $root/scripts/crosstalk_classes.tcl
set corner [flow_env FLAT_CORNER]
set mode [flow_env FLAT_MODE]
set analysis [flow_env XTALK_ANALYSIS]
set report [flow_env FLAT_REPORT]
file mkdir [file dirname $report]

# choose the reading
# The reference takes each coupling at twice its value on the late side and leaves it out on the
# early side, so that a data path and its capture clock each take their worse side.
switch -- $analysis {
  grounded { set reference 0 }
  reference { set reference 1 }
  default { flow_fail "analysis $analysis is neither grounded nor reference" }
}

# load the flat design
set start [clock milliseconds]
flat_read $corner $reference
flat_read_constraints [flow_env FLAT_SDC]
puts "flat: loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# write the tables
set misses [xtalk_tables $analysis $mode $corner [flow_env XTALK_CHECKS] [flow_env XTALK_HOLD_MARGIN] $report]
puts "flat: $analysis $mode $corner timed in [expr {([clock milliseconds] - $start) / 1000.0}] s, peak [xtalk_peak_mb] MB, $misses ends below zero"
