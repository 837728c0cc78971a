# routed wire extraction

source [file join [file dirname [file dirname [file normalize [info script]]]] [string trim $::env(FLOW_LEVEL)] settings.tcl]
source [file join [file dirname [file normalize [info script]]] session.tcl]
set out [flow_env FLOW_OUT]
file mkdir $out

# read the layout
read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_DEF]

# extract once, with the kit's rules and the LEF's via resistance
extract_parasitics -ext_model_file [flow_env FLOW_RCX]
write_spef $out/$design.spef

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
