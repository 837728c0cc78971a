# top level metal fill

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source [file join [file dirname $flow_dir] scripts fill_shapes.tcl]
fill_layout
