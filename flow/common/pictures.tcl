# layout pictures

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/session.tcl
set out [flow_env FLOW_OUT]
file mkdir $out

# read the layout
read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_DEF]
set block [ord::get_db_block]
set height [expr {[[$block getBBox] getDY] / double([$block getDbUnitsPerMicron])}]

proc view_plain {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}

proc draw {name {pixels 1200}} {
  save_image -resolution [expr {$::height / double($pixels)}] $::out/$name.png
  puts "pictures: $::out/$name.png"
}

proc draw_all {} {
  # layout with the grid, full and small
  view_plain
  draw layout
  draw layout_small 480

  # cells alone
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  draw placement

  # wiring estimate and cell density
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  draw congestion_estimate
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  draw density
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # routing congestion of the open router
  if {[info exists ::env(FLOW_ROUTE_LAYERS)]} {
    set_routing_layers -signal $::env(FLOW_ROUTE_LAYERS)
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    draw congestion_routed
  }
}

gui::show draw_all false
