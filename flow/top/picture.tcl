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
# The pictures are drawn from within the viewer's own event loop, which save_image needs. The
# supply nets are left out, because the straps would hide the band's cells.
proc draw_top {out resolution small} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $resolution $out/rpo_top.png
  save_image -resolution $small $out/rpo_top_small.png
}

# A small copy of 450 pixels in height goes into the documents.
set pictures {rpo_top.png rpo_top_small.png}
foreach picture $pictures {
  file delete -force $out/$picture
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1000.0}]
set small [expr {$height / 450.0}]
gui::show "draw_top $out $resolution $small" false
foreach picture $pictures {
  if {![file exists $out/$picture]} {
    flow_fail "no picture $picture written"
  }
  flow_step "picture $out/$picture"
}
