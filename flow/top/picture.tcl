# top level picture

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/session.tcl
set out [file normalize [flow_env FLOW_OUT]]
file mkdir $out

# read the layout
read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_DEF]

# draw the whole die
# The picture is drawn from within the viewer's own event loop, which save_image needs.
file delete -force $out/rpo_top.png
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000.0}]
gui::show "gui::fit; save_image -resolution $resolution $out/rpo_top.png" false
if {![file exists $out/rpo_top.png]} {
  flow_fail "no picture written"
}
flow_step "picture $out/rpo_top.png"
