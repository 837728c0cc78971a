# top level ECO 1: input port buffers

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl
set out [flow_env FLOW_OUT]
file mkdir $out

# open the routed database with its extracted wires at the slow corner
set_thread_count $threads
flow_read_libraries slow
read_db [flow_env FLOW_IN]

# time once ahead of the constraints, since the first timing warns of the partition's view
sta::worst_slack -max
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]
flow_read_rc
read_spef [flow_env FLOW_SPEF_DIR]/${design}_slow.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# pick the inputs that load the driver too much
# The limit counts the pin, its wire and every load on the net, as the driver sees them.
set eco_cap_limit 0.020
set eco_clock_ports {clk}
set ports {}
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]] {
  if {$port in $eco_clock_ports} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set cap [expr {[sta::Net_capacitance [sta::find_net [$net getName]] [sta::cmd_corner] max] * 1e12}]
  if {$cap > $eco_cap_limit} {
    lappend ports [list $port $cap]
  }
}
flow_step "[llength $ports] inputs above [expr {$eco_cap_limit * 1000}] fF at the slow corner"
if {[llength $ports] == 0} {
  flow_fail "no input to buffer"
}

# list the fill cells of each row
# A buffer takes the place of fill cells that it covers exactly, so that no other cell moves
# and no gap is left in the row.
set fill_runs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $fill_runs {
  dict set fill_runs $y [lsort -integer -index 0 $cells]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# find the nearest run of abutting fill cells as wide as the buffer
proc eco_fill_run {pin_x pin_y width height search} {
  set best ""
  dict for {y cells} $::fill_runs {
    if {abs($y + $height / 2 - $pin_y) > $search} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set x0 [lindex $cells $first 0]
      if {abs($x0 - $pin_x) > $search} {
        continue
      }
      set x1 [lindex $cells $first 1]
      set run [list [lindex $cells $first 2]]
      for {set next [expr {$first + 1}]} {$x1 - $x0 < $width && $next < $count} {incr next} {
        if {[lindex $cells $next 0] != $x1} {
          break
        }
        set x1 [lindex $cells $next 1]
        lappend run [lindex $cells $next 2]
      }
      if {$x1 - $x0 != $width} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x0 $y $run]
      }
    }
  }
  return $best
}

# take a run out of the fill lists
proc eco_take_run {y run} {
  set cells {}
  foreach cell [dict get $::fill_runs $y] {
    if {[lindex $cell 2] ni $run} {
      lappend cells $cell
    }
  }
  dict set ::fill_runs $y $cells
}

# worst slew at the loads of a driver's net
proc eco_load_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm X] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# insert, size and place one buffer for each port
# Each buffer is the smallest that keeps the slew at its loads within a tenth of the period
# at the slow corner, the usual bound for data nets and far inside the library's limit.
set eco_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set eco_max_slew [expr {$strip_period / 10.0}]
set eco_search [expr {100 * $dbu}]
global_route -start_incremental
set rows {}
set removed {}
foreach item $ports {
  lassign $item port cap
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name [regsub -all {[^A-Za-z0-9]+} [string trimright $port \]] _]

  # insert beside the pin and size by the estimated wire
  # A test input held by case analysis in this mode is sized as if it switched.
  unset_case_analysis [get_ports $port]
  set location [list [expr {([[$block getCoreArea] xMin] / double($dbu))}] [expr {$pin_y / double($dbu)}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell [lindex $eco_buffers 0] -location $location \
    -buffer_name eco1_${name}_buf -net_name eco1_${name}]
  set inst [$block findInst [get_full_name $buffer]]
  estimate_parasitics -placement
  foreach master $eco_buffers {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_full_name $buffer] $master
    }
    set slew [eco_load_slew $inst]
    if {$slew <= $eco_max_slew} {
      break
    }
  }
  if {$slew > $eco_max_slew} {
    flow_fail "$port: the largest buffer leaves a slew of $slew ns"
  }

  # put it on the fill cells nearest the pin
  # A larger buffer is taken where it fits fill cells nearer the pin than the chosen size does.
  set sized [[$inst getMaster] getName]
  set run ""
  foreach candidate [lrange $eco_buffers [lsearch $eco_buffers $sized] end] {
    set cell [[ord::get_db] findMaster $candidate]
    set found [eco_fill_run $pin_x $pin_y [$cell getWidth] [$cell getHeight] $eco_search]
    if {$found ne "" && ($run eq "" || [lindex $found 0] < [lindex $run 0])} {
      set run $found
      set master $candidate
    }
  }
  if {$run eq ""} {
    flow_fail "$port: no run of fill cells as wide as a buffer from $sized up within 100 um of the pin"
  }
  if {$master ne $sized} {
    replace_cell [get_full_name $buffer] $master
  }
  set master [$inst getMaster]
  lassign $run cost x y cells
  eco_take_run $y $cells
  set names {}
  foreach cell $cells {
    lappend names [$cell getName]
    odb::dbInst_destroy $cell
  }
  lappend removed {*}$names
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # clear the wires of both nets, which are routed anew
  foreach changed [list $net [[$inst findITerm X] getNet]] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  lappend rows [format "buffer %-14s %-24s %-13s %8.1f %8.1f %6.1f %8.2f %6.3f  %s" $port [$inst getName] \
    [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}] \
    [expr {$cap * 1000}] $slew $names]
}

# hold the buffers to the library's capacitance and slew limits
tee -variable electrical [list report_check_types -max_capacitance -max_slew -violators]
foreach line [split $electrical "\n"] {
  if {[regexp {eco1_\S+} $line pin]} {
    flow_fail "$pin breaks an electrical limit: $line"
  }
}
global_connect
global_route -end_incremental

# route the changed nets
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# mend antennas with metal alone, since a diode would need a place
set antennas [check_antennas -report_file $out/antenna_before.rpt]
if {$antennas > 0} {
  flow_step "$antennas antenna violations, mended with bridges"
  repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# fill what is left of the rows
# The buffers stand exactly on the fill cells they replace, so no new fill cell is expected.
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILL_ $fill_cells
set fill_added [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose
if {[llength [flow_check_supplies {VDD VSS} 1]] > 0} {
  flow_fail "supply pins or grid not connected"
}

# check the wires and record the change
set violations [flow_route_violations $out/drc_check.rpt]
set antennas [check_antennas -report_file $out/antenna.rpt]
set stream [open $out/route.rpt w]
puts $stream "drc $violations"
puts $stream "antenna $antennas"
close $stream
set stream [open $out/eco.rpt w]
puts $stream "# ECO 1: one buffer beside each input above [expr {$eco_cap_limit * 1000}] fF at the slow corner"
puts $stream "# port, buffer, cell, x and y in um, distance from the pin in um, capacitance before in fF,"
puts $stream "# estimated slew at the loads in ns, fill cells replaced"
puts $stream [join $rows "\n"]
puts $stream "ports_buffered [llength $rows]"
puts $stream "fill_removed [llength $removed]"
puts $stream "fill_added $fill_added"
puts $stream "drc $violations"
puts $stream "antenna $antennas"
close $stream
set stream [open $out/fill_removed.txt w]
puts $stream [join [lsort -dictionary $removed] "\n"]
close $stream
flow_step "[llength $rows] buffers, [llength $removed] fill cells replaced, $fill_added added, router violations $violations, antenna violations $antennas"
flow_report_floorplan $out/floorplan.rpt
flow_save eco1
