# top level global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/timing.tcl
top_open_built
set out [flow_env FLOW_OUT]
file mkdir $out
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
if {$diode_master eq "NULL"} {
  flow_fail "no cell $antenna_cell"
}

# put one diode on a net near a point
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master "boundary_diode_[incr ::diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# guard the nets across the partition edges
# A diode beside each partition input and beside each top gate that a partition drives
# guards these nets against antenna charge, which the router's check sees only through the
# abstract's figures. Their load also has the repair buffer the long nets to and from the
# partitions, which broke the slew limit at sign-off in a trial without them.
set diodes 0
foreach strip [flow_insts_of_master $strip_master] {
  foreach iterm [$strip getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq $strip_clock_pin} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$strip getBBox] yMin] - round($strip_halo * $dbu)}]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || ![$load isInputSignal]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $net $x $y
    }
  }
}
flow_step "placed $diodes diodes on the partition boundary"
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# route on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

# repair on the routes
estimate_parasitics -global_routing
flow_report_timing $out
global_route -start_incremental
repair_design
# Setup is repaired on the routes only where a path misses its margin, since the repair
# otherwise buffers paths that already meet it.
set worst_setup [sta::worst_slack -max]
flow_step [format "setup slack on the routes %.3f ns, margin %.3f ns" $worst_setup $setup_margin]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
set_timing_derate -early [expr {(1.0 - $derate) * $hold_wire_share}] -net_delay
if {$hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
detailed_placement -max_displacement $max_displacement
tee -variable route_log {global_route -end_incremental -verbose}

# protect gates from long wires
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file $out/antenna.rpt]
flow_step "antenna violations after repair: $antennas"
check_placement -verbose
global_connect

# time at both corners
estimate_parasitics -global_routing
flow_report_clock clk $corners $out/clock.rpt
flow_report_timing $out
top_report_budgets $out/budgets.rpt
flow_report_routes $route_log $out/routes.rpt
flow_report_floorplan $out/floorplan.rpt
flow_save groute
