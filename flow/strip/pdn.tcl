# strip partition power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/strip/settings.tcl
source $flow_dir/common/session.tcl
flow_open slow

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
# The TopMetal1 straps run the full height, so the top's TopMetal2 straps can meet them anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# Metal5 straps across the banks
# The banks' supply pins run upright on Metal4, which no rail meets, so horizontal Metal5 straps cross them.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid banks -layers [list Metal4 $strap_layer]
add_pdn_connect -grid banks -layers [list $strap_layer $top_layer]

pdngen

# check every supply
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts "flow: FAIL power grid $net: $result"
    incr failures
  }
}
if {$failures > 0} {
  flow_fail "$failures supply nets are not connected"
}
flow_save pdn
