# Extraction with couplings by pairs of nets

source [file join [file dirname [file dirname [file normalize [info script]]]] flow [string trim $::env(FLOW_LEVEL)] settings.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common session.tcl]
set out [flow_env FLOW_OUT]
set threshold [flow_env XTALK_THRESHOLD]
file mkdir $out
set_thread_count [flow_env FLOW_THREADS]

# read the final layout
read_db [flow_env FLOW_IN]

# extract with the flow's rules, couplings kept by pairs
set start [clock milliseconds]
extract_parasitics -ext_model_file [flow_env FLOW_RCX] -pairs -coupling_threshold $threshold
write_spef $out/$design.spef
flow_step "extracted $design with couplings by pairs over ${threshold} fF in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# scale the capacitance for each corner
set stream [open $out/$design.spef]
set text [read $stream]
close $stream
if {![regexp -line {^\*C_UNIT +([0-9.eE+-]+) +(\S+)} $text -> unit unit_name]} {
  flow_fail "no capacitance unit in $out/$design.spef"
}
dict for {corner scale} $rc_scale {
  set stream [open $out/${design}_$corner.spef w]
  puts -nonewline $stream [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [expr {$unit * $scale}] $unit_name"]
  close $stream
  flow_step "wrote $out/${design}_$corner.spef, capacitance scaled by $scale"
}
