# Estimates against extraction

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_LEVEL)] || [string trim $::env(FLOW_LEVEL)] ni {strip top}} {
  puts "flow: FAIL FLOW_LEVEL must be strip or top"
  exit 1
}
set level [string trim $::env(FLOW_LEVEL)]
source $root/flow/$level/settings.tcl
source $root/flow/common/session.tcl
source $root/flow/common/reports.tcl
if {$level eq "top"} {
  source $root/flow/top/timing.tcl
}

# check the inputs
set out [flow_env FLOW_OUT]
set spef_dir [flow_env FLOW_SPEF_DIR]
set inputs [list [flow_env FLOW_IN] [flow_env FLOW_SDC] [flow_env FLOW_RC] [flow_env FLOW_RCX] [flow_env FLOW_TECH_LEF]]
foreach corner $corners {
  lappend inputs [file join $spef_dir ${design}_$corner.spef] {*}[flow_env FLOW_LIBS_[string toupper $corner]]
}
lappend inputs {*}[flow_env FLOW_MACRO_LEFS]
set stage_clocks {}
if {[info exists ::env(RC_STAGE_CLOCKS)]} {
  foreach entry [string trim $::env(RC_STAGE_CLOCKS)] {
    lassign [split $entry =] stage file
    lappend stage_clocks $stage $file
    lappend inputs $file
  }
}
set candidate ""
if {[info exists ::env(RC_CANDIDATE)] && [string trim $::env(RC_CANDIDATE)] ne ""} {
  set candidate [file normalize [string trim $::env(RC_CANDIDATE)]]
  lappend inputs $candidate
}
foreach file $inputs {
  if {![file readable $file]} {
    flow_fail "missing input $file"
  }
}
file mkdir $out

# unit of a SPEF header line
proc rc_unit {file value name known} {
  set name [string toupper $name]
  if {![string is double -strict $value] || ![dict exists $known $name]} {
    flow_fail "unknown unit '$value $name' in $file"
  }
  return [expr {$value * [dict get $known $name]}]
}

# library capacitance of a load pin
# Every corner takes the first library's value, which loads each source alike.
proc rc_pin_capacitance {cell pin} {
  set key $cell/$pin
  if {![info exists ::rc_pin_capacitances($key)]} {
    set ::rc_pin_capacitances($key) ""
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell ne ""} {
      foreach port [get_lib_pins -quiet -of_objects $lib_cell] {
        if {[get_name $port] eq [string map {\\ {}} $pin]} {
          set ::rc_pin_capacitances($key) [get_property $port capacitance]
          break
        }
      }
    }
  }
  return $::rc_pin_capacitances($key)
}

# one net of a SPEF
# It returns the capacitance of the header and of the parts in pF, the resistance in ohm, the
# Elmore delay in ps from the driver to the latest load, or "" where none can be traced, and the
# load count. Couplings count as grounded at this net's node, and a loop of resistors is cut where
# the breadth-first tree from the driver closes it.
proc rc_net {token total connections capacitors resistors capacitance_unit resistance_unit delays} {
  set drivers {}
  set loads {}
  foreach entry $connections {
    lassign $entry kind pin direction
    set own($pin) 1
    if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
      lappend drivers $pin
      continue
    }
    if {($kind eq "*I" && $direction eq "I") || ($kind eq "*P" && $direction eq "O")} {
      set load 0.0
      set at [lsearch -exact $entry *D]
      if {$kind eq "*I" && $at > 0} {
        set load [rc_pin_capacitance [lindex $entry [expr {$at + 1}]] [lindex [split $pin :] end]]
        if {$load eq ""} {
          incr ::rc_unknown_pins
          set load 0.0
        }
      }
      lappend loads $pin
      set node_capacitance($pin) $load
    }
  }

  # add the node capacitance
  set parts 0.0
  foreach entry $capacitors {
    if {[llength $entry] == 2} {
      lassign $entry node value
    } else {
      lassign $entry first second value
      set node [expr {[string first "$token:" $first] == 0 || [info exists own($first)] ? $first : $second}]
    }
    set value [expr {$value * $capacitance_unit}]
    set parts [expr {$parts + $value}]
    if {[info exists node_capacitance($node)]} {
      set node_capacitance($node) [expr {$node_capacitance($node) + $value}]
    } else {
      set node_capacitance($node) $value
    }
  }

  # add the resistance
  set resistance 0.0
  foreach entry $resistors {
    lassign $entry first second value
    set value [expr {$value * $resistance_unit}]
    set resistance [expr {$resistance + $value}]
    lappend next($first) $second $value
    lappend next($second) $first $value
  }

  # trace the Elmore delay
  set delay ""
  set root [lindex $drivers 0]
  if {$delays && [llength $drivers] == 1 && [llength $loads] > 0 && [info exists next($root)]} {
    set order [list $root]
    set seen($root) 1
    for {set i 0} {$i < [llength $order]} {incr i} {
      set node [lindex $order $i]
      foreach {other value} $next($node) {
        if {![info exists seen($other)]} {
          set seen($other) 1
          set parent($other) $node
          set edge($other) $value
          lappend order $other
        }
      }
    }
    foreach node $order {
      set below($node) [expr {[info exists node_capacitance($node)] ? $node_capacitance($node) : 0.0}]
    }
    for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
      set node [lindex $order $i]
      set below($parent($node)) [expr {$below($parent($node)) + $below($node)}]
    }
    set time($root) 0.0
    foreach node [lrange $order 1 end] {
      set time($node) [expr {$time($parent($node)) + $edge($node) * $below($node)}]
    }
    set delay 0.0
    foreach pin $loads {
      if {![info exists time($pin)]} {
        set delay ""
        break
      }
      set delay [expr {max($delay, $time($pin))}]
    }
  }
  return [list [expr {$total * $capacitance_unit}] $parts $resistance $delay [llength $loads]]
}

# read every net of a SPEF
# Names lose their escapes, because the SPEF writers escape dots that the database and the
# router's reports leave bare.
proc rc_read_spef {file {delays 1}} {
  if {![file readable $file]} {
    flow_fail "missing SPEF $file"
  }
  set stream [open $file]
  set capacitance_unit ""
  set resistance_unit ""
  set section ""
  set names [dict create]
  set nets [dict create]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    set key [lindex $fields 0]
    switch -- $key {
      *C_UNIT {
        set capacitance_unit [rc_unit $file [lindex $fields 1] [lindex $fields 2] {PF 1.0 FF 1e-3 NF 1e3}]
      }
      *R_UNIT {
        set resistance_unit [rc_unit $file [lindex $fields 1] [lindex $fields 2] {OHM 1.0 KOHM 1e3}]
      }
      *NAME_MAP {
        set section names
      }
      *PORTS - *POWER_NETS - *GROUND_NETS - *DEFINE - *PDEFINE - *INDUC - *R_NET {
        set section skip
      }
      *D_NET {
        if {$capacitance_unit eq "" || $resistance_unit eq ""} {
          close $stream
          flow_fail "no C_UNIT or R_UNIT ahead of the nets in $file"
        }
        set token [lindex $fields 1]
        set net [string map {\\ {}} [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]]
        set total [lindex $fields 2]
        if {[dict exists $nets $net] || ![string is double -strict $total]} {
          close $stream
          flow_fail "unparsed net in $file: $line"
        }
        set connections {}
        set capacitors {}
        set resistors {}
        set section connections
      }
      *CONN {
        set section connections
      }
      *CAP {
        set section capacitors
      }
      *RES {
        set section resistors
      }
      *END {
        if {$section in {connections capacitors resistors}} {
          dict set nets $net [rc_net $token $total $connections $capacitors $resistors \
            $capacitance_unit $resistance_unit $delays]
        }
        set section ""
      }
      default {
        switch -- $section {
          names {
            dict set names $key [lindex $fields 1]
          }
          connections {
            lappend connections $fields
          }
          capacitors {
            if {[llength $fields] ni {3 4} || ![string is double -strict [lindex $fields end]]} {
              close $stream
              flow_fail "unparsed capacitance in $file: $line"
            }
            lappend capacitors [lrange $fields 1 end]
          }
          resistors {
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields end]]} {
              close $stream
              flow_fail "unparsed resistance in $file: $line"
            }
            lappend resistors [lrange $fields 1 end]
          }
        }
      }
    }
  }
  close $stream
  if {[dict size $nets] == 0} {
    flow_fail "no nets in $file"
  }

  # check the header totals
  set differ 0
  dict for {net values} $nets {
    lassign $values total parts
    if {abs($total - $parts) > 1e-3 * $total + 1e-6} {
      incr differ
    }
  }
  if {$differ > 0.01 * [dict size $nets]} {
    flow_fail "$differ of [dict size $nets] nets in $file have a total unlike the sum of their capacitances"
  }
  flow_step "read [dict size $nets] nets from [file tail $file]"
  return $nets
}

# read a wire length file of the router
proc rc_read_lengths {file} {
  set stream [open $file]
  set header [regexp -all -inline {\S+} [gets $stream]]
  set layers [lmap column [lrange $header 5 end] {string map {_wl {}} $column}]
  if {[lrange $header 0 4] ne {tool net total_wl #pins #vias} || [llength $layers] == 0} {
    close $stream
    flow_fail "unparsed header in $file"
  }
  set lengths [dict create]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    if {[llength $fields] != [llength $header]} {
      close $stream
      flow_fail "unparsed line in $file: $line"
    }
    dict set lengths [string map {\\ {}} [lindex $fields 1]] [list [lindex $fields 2] [lrange $fields 5 end]]
  }
  close $stream
  if {[dict size $lengths] == 0} {
    flow_fail "no nets in $file"
  }
  return [list $layers $lengths]
}

# time the parasitics in force
# The partition's port budgets follow the mean clock arrival, so its constraints are read again on
# each source, as its stages and its final timing read them. The top keeps those of its opening.
proc rc_time {source} {
  if {$::level eq "strip"} {
    flow_read_built_constraints
  }
  foreach corner $::corners {
    foreach {side option} {setup -max hold -min} {
      set slack [sta::worst_slack $option -scene $corner]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        flow_fail "no $side slack at $corner under $source"
      }
      dict set ::rc_slacks $source ${side}_$corner $slack
    }
  }
  foreach {side property} {setup slack_max hold slack_min} {
    if {[info exists ::rc_ends($side)]} {
      dict set ::rc_end_slacks $source $side [lmap pin $::rc_ends($side) {get_property $pin $property}]
    }
  }
  flow_report_clock clk $::corners $::out/clock_$source.rpt
  set stream [open $::out/clock_$source.rpt]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set ::rc_clocks $source [lindex $line 3] $line
  }
  close $stream
  set text {}
  dict for {key value} [dict get $::rc_slacks $source] {
    lappend text [format "%s %.3f" $key $value]
  }
  flow_step "timed $source: [join $text {, }]"
}

# estimate, time and read back
proc rc_estimate {source option {corners ""}} {
  estimate_parasitics $option -spef_file $::out/$source.spef
  rc_time $source
  foreach corner [expr {$corners eq "" ? $::corners : $corners}] {
    dict set ::rc_nets $source $corner [rc_read_spef $::out/${source}_$corner.spef]
  }
}

# solve the normal equations
proc rc_solve {matrix vector} {
  set size [llength $vector]
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
        set pivot $k
      }
    }
    if {abs([lindex $matrix $pivot $i]) < 1e-30} {
      flow_fail "the fit has no unique solution"
    }
    set row [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $i]
    lset matrix $i $row
    set value [lindex $vector $pivot]
    lset vector $pivot [lindex $vector $i]
    lset vector $i $value
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j < $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
      lset vector $k [expr {[lindex $vector $k] - $factor * [lindex $vector $i]}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set value [lindex $vector $i]
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set value [expr {$value - [lindex $matrix $i $j] * [lindex $result $j]}]
    }
    lset result $i [expr {$value / [lindex $matrix $i $i]}]
  }
  return $result
}

# fit by least squares through the origin
# Each row is the measured value followed by its terms.
proc rc_fit {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach row $rows {
    set value [lindex $row 0]
    set terms [lrange $row 1 end]
    for {set i 0} {$i < $size} {incr i} {
      set term [lindex $terms $i]
      if {$term == 0} {
        continue
      }
      lset vector $i [expr {[lindex $vector $i] + $term * $value}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $term * [lindex $terms $j]}]
      }
    }
  }
  return [rc_solve $matrix $vector]
}

# ratio of two sums
proc rc_ratio {part whole} {
  if {$whole <= 0} {
    return "-"
  }
  return [format %.3f [expr {$part / $whole}]]
}

# open the layout
if {$level eq "top"} {
  top_open_built
} else {
  flow_open $corners
}
set block [ord::get_db_block]
set rc_slacks [dict create]
set rc_end_slacks [dict create]
set rc_clocks [dict create]
set rc_nets [dict create]
set rc_unknown_pins 0

# sort the nets by kind
set kinds [dict create]
set routed 0
set guided 0
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  if {$kind ni {signal clock}} {
    continue
  }
  dict set kinds [string map {\\ {}} [$net getName]] $kind
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
flow_step "nets: [dict size $kinds] signal and clock, $routed with wires, $guided with guides"
if {$routed == 0} {
  flow_fail "[flow_env FLOW_IN] has no routed wires"
}

# measure the routed lengths
report_wire_length -net * -detailed_route -verbose -file $out/length_detailed.txt
lassign [rc_read_lengths $out/length_detailed.txt] layers detailed

# route globally without guides
# The stage's layers and adjustments are used, so that the routes are those that its repairs saw.
set global_source "guides of the database"
if {$guided < 0.9 * $routed || ([info exists ::env(RC_GLOBAL_ROUTE)] && $::env(RC_GLOBAL_ROUTE) eq "1")} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -allow_congestion
  set global_source "global_route in this session"
}
flow_step "global routes: $global_source"

# time the extraction
# The extraction is timed before any estimate, because the nets that it leaves out would keep the
# last estimate, where the flow's final timing gives them none.
flow_read_extracted $corners
rc_time extracted

# choose the ends nearest to failing
set end_count 500
foreach {side delay corner property} {setup max slow slack_max hold min fast slack_min} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count $end_count \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set rc_ends($side) [lmap entry [lrange [lsort -real -index 1 $ends] 0 [expr {$end_count - 1}]] {lindex $entry 0}]
  if {[llength $rc_ends($side)] == 0} {
    flow_fail "no $side ends at $corner"
  }
  dict set rc_end_slacks extracted $side [lmap pin $rc_ends($side) {get_property $pin $property}]
}

# read the extraction
foreach corner $corners {
  dict set rc_nets extracted $corner [rc_read_spef [file join $spef_dir ${design}_$corner.spef]]
}

# time the flow's estimates
rc_estimate placement -placement
rc_estimate global -global_routing

# time the layout tool's extraction
# It is timed unscaled at every corner, as the flow once timed it.
extract_parasitics -ext_model_file [flow_env FLOW_RCX]
write_spef $out/own.spef
foreach corner $corners {
  read_spef -corner $corner $out/own.spef
}
rc_time own
set own_nets [rc_read_spef $out/own.spef]
foreach corner $corners {
  dict set rc_nets own $corner $own_nets
}

# read the technology LEF
# A wire takes RPERSQ over its width, and CPERSQDIST times its width plus twice EDGECAPACITANCE.
set lef_layers [dict create]
set lef_vias [dict create]
set stream [open [flow_env FLOW_TECH_LEF]]
set lef_block ""
set layer ""
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {[^\s;]+} [regsub {#.*$} $line ""]]
  set key [lindex $fields 0]
  set value [lindex $fields end]
  if {$lef_block ne ""} {
    if {$key eq "END" && [lindex $fields 1] eq $lef_block} {
      set lef_block ""
    }
    continue
  }
  switch -- $key {
    VIA - VIARULE - SITE - MACRO {
      set lef_block [lindex $fields 1]
    }
    LAYER {
      set layer [lindex $fields 1]
      set seen [dict create]
    }
    TYPE - WIDTH - RESISTANCE - CAPACITANCE - EDGECAPACITANCE {
      if {$layer ne "" && ![dict exists $seen $key] && ([string is double -strict $value] || $key eq "TYPE")} {
        dict set seen $key $value
      }
    }
    END {
      if {$layer ne "" && [lindex $fields 1] eq $layer} {
        set type [expr {[dict exists $seen TYPE] ? [dict get $seen TYPE] : ""}]
        if {$type eq "CUT" && [dict exists $seen RESISTANCE]} {
          dict set lef_vias $layer [dict get $seen RESISTANCE]
        } elseif {$type eq "ROUTING" && [dict size $seen] == 5} {
          dict with seen {
            dict set lef_layers $layer [list [expr {$RESISTANCE / $WIDTH}] \
              [expr {$CAPACITANCE * $WIDTH + 2 * $EDGECAPACITANCE}]]
          }
        }
        set layer ""
      }
    }
  }
}
close $stream

# list the routing layers and vias
set routing_layers {}
set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    if {![dict exists $lef_layers $name]} {
      flow_fail "no resistance or capacitance of $name in [flow_env FLOW_TECH_LEF]"
    }
    lappend routing_layers $name
  } elseif {[$layer getType] eq "CUT" && [llength $routing_layers] > 0} {
    if {![dict exists $lef_vias $name]} {
      flow_fail "no resistance of $name in [flow_env FLOW_TECH_LEF]"
    }
    lappend vias $name
  }
}

# read the flow's values
set flow_values [dict create]
foreach corner $corners {
  tee -quiet -variable text [list report_layer_rc -corner $corner]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$} $line -> name resistance capacitance] \
      && [string is double -strict $resistance]} {
      dict set flow_values $corner layer $name [list $resistance $capacitance]
    } elseif {[regexp {^\s*(\S+)\s*\|\s*(\S+)\s*$} $line -> name resistance] && [string is double -strict $resistance]} {
      dict set flow_values $corner via $name $resistance
    }
  }
  foreach name [concat $routing_layers $vias] {
    if {![dict exists $flow_values $corner layer $name] && ![dict exists $flow_values $corner via $name]} {
      flow_fail "no value of $name at $corner in the layout tool's report"
    }
  }
}

# set shares of the LEF's values
proc rc_set_values {wire_resistance wire_capacitance via_resistance} {
  foreach layer $::routing_layers {
    lassign [dict get $::lef_layers $layer] resistance capacitance
    set_layer_rc -layer $layer -resistance [expr {$wire_resistance * $resistance / 1000.0}] \
      -capacitance [expr {$wire_capacitance * $capacitance}]
  }
  foreach via $::vias {
    set_layer_rc -via $via -resistance [expr {$via_resistance * [dict get $::lef_vias $via] / 1000.0}]
  }
}

# measure what the estimates see
# With the LEF's values on the wires and none on the vias, the estimate on the global routes gives
# each net the LEF's capacitance and wire resistance along its route, and with resistance on the
# vias alone their resistance. With no wire resistance and a unit of capacitance a micron, the
# estimate on the placement gives each signal net's length and the resistance of its pin vias.
set probe_capacitance 1e-4
set probe_file $out/probe_[lindex $corners 0].spef
rc_set_values 1.0 1.0 0.0
estimate_parasitics -global_routing -spef_file $out/probe.spef
set probe_wires [rc_read_spef $probe_file 0]
rc_set_values 0.0 1.0 1.0
estimate_parasitics -global_routing -spef_file $out/probe.spef
set probe_vias [rc_read_spef $probe_file 0]
set_wire_rc -signal -resistance 0 -capacitance $probe_capacitance
estimate_parasitics -placement -spef_file $out/probe.spef
set probe_placement [rc_read_spef $probe_file 0]
foreach file [glob -nocomplain $out/probe_*.spef] {
  file delete $file
}

# gather the rows of the fits
set columns [concat net kind lef_pF lef_wire_ohm lef_via_ohm placed_um placed_via_ohm \
  [lmap corner $corners {string cat extracted_pF_ $corner}] extracted_ohm]
set rows {}
dict for {net values} [dict get $rc_nets extracted [lindex $corners 0]] {
  if {![dict exists $kinds $net] || ![dict exists $probe_wires $net] || ![dict exists $probe_vias $net]} {
    continue
  }
  lassign [dict get $probe_wires $net] lef_capacitance parts lef_resistance
  if {$lef_capacitance <= 0} {
    continue
  }
  set row [list $net [dict get $kinds $net] $lef_capacitance $lef_resistance [lindex [dict get $probe_vias $net] 2]]
  if {[dict get $kinds $net] eq "signal" && [dict exists $probe_placement $net]} {
    lassign [dict get $probe_placement $net] placed_capacitance parts placed_resistance
    lappend row [expr {$placed_capacitance / $probe_capacitance}] $placed_resistance
  } else {
    lappend row 0 0
  }
  foreach corner $corners {
    lappend row [lindex [dict get $rc_nets extracted $corner $net] 0]
  }
  lappend row [lindex [dict get $rc_nets extracted [lindex $corners 0] $net] 2]
  lappend rows $row
}
set stream [open $out/fit_rows.tsv w]
puts $stream [join $columns \t]
foreach row $rows {
  puts $stream [join [lmap value $row {expr {[string is double -strict $value] ? [format %.6g $value] : $value}}] \t]
}
close $stream
flow_step "wrote [llength $rows] rows of the fit to $out/fit_rows.tsv"

# fit shares of the LEF's values
# Capacitance takes the ratio of the sums, and wire and via resistance a least-squares fit. One
# share for all layers and one for all vias hold steady where the layers of a net's route move
# together. The placement's wire takes the same via share for its pin vias. Values are in ohm and
# pF a micron.
proc rc_fit_shares {rows capacitance_column resistance_column} {
  set capacitance_sum 0.0
  set lef_sum 0.0
  set routed_rows {}
  set placed_capacitance 0.0
  set placed_length 0.0
  set placed_rows {}
  foreach row $rows {
    set capacitance [lindex $row $capacitance_column]
    set resistance [lindex $row $resistance_column]
    lassign [lrange $row 2 6] lef_capacitance lef_resistance lef_via placed_um placed_via
    set capacitance_sum [expr {$capacitance_sum + $capacitance}]
    set lef_sum [expr {$lef_sum + $lef_capacitance}]
    lappend routed_rows [list $resistance $lef_resistance $lef_via]
    if {$placed_um > 0} {
      set placed_capacitance [expr {$placed_capacitance + $capacitance}]
      set placed_length [expr {$placed_length + $placed_um}]
      lappend placed_rows [list $resistance $placed_um $placed_via]
    }
  }
  if {[llength $routed_rows] < 100 || [llength $placed_rows] < 100} {
    flow_fail "too few nets to fit: [llength $routed_rows] routed, [llength $placed_rows] placed"
  }
  lassign [rc_fit $routed_rows] wire via
  set placed_rows [lmap row $placed_rows {
    lassign $row resistance placed_um placed_via
    list [expr {$resistance - $via * $placed_via}] $placed_um
  }]
  return [dict create capacitance [expr {$capacitance_sum / $lef_sum}] wire $wire via $via \
    placed_resistance [lindex [rc_fit $placed_rows] 0] placed_capacitance [expr {$placed_capacitance / $placed_length}]]
}

# fit the estimates and the extraction
set shares [dict create]
set resistance_column [lsearch -exact $columns extracted_ohm]
foreach corner $corners {
  set capacitance_column [lsearch -exact $columns extracted_pF_$corner]
  foreach source {placement global} {
    set nets [dict get $rc_nets $source $corner]
    set source_rows {}
    foreach row $rows {
      set net [lindex $row 0]
      if {[dict exists $nets $net]} {
        lassign [dict get $nets $net] capacitance parts resistance
        lset row $capacitance_column $capacitance
        lset row $resistance_column $resistance
        lappend source_rows $row
      }
    }
    dict set shares $source $corner [rc_fit_shares $source_rows $capacitance_column $resistance_column]
  }
  set fitted [rc_fit_shares $rows $capacitance_column $resistance_column]
  dict for {key value} $fitted {
    if {$value <= 0} {
      flow_fail [format "the fit gave %s a share of %.3g at %s" $key $value $corner]
    }
  }
  dict set shares extracted $corner $fitted
  flow_step [format "fitted %s over %d nets: capacitance %.3f, wire resistance %.3f and vias %.3f times the LEF's" \
    $corner [llength $rows] [dict get $fitted capacitance] [dict get $fitted wire] [dict get $fitted via]]
}

# write the fitted values
# Each corner has a file whose values serve all corners of a session, because a session whose
# corners differ in any value has the layout tool estimate global routes from gcell centers, not
# from taut routes.
foreach corner $corners {
  set fitted [dict get $shares extracted $corner]
  set stream [open $out/rc_fitted_$corner.tcl w]
  puts $stream "# Wire values fitted to extraction at the $corner corner"
  puts $stream ""
  puts $stream [format "# layers at %.3f times the LEF's resistance and %.3f times its capacitance" \
    [dict get $fitted wire] [dict get $fitted capacitance]]
  foreach layer $routing_layers {
    lassign [dict get $lef_layers $layer] resistance capacitance
    puts $stream [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer \
      [expr {[dict get $fitted wire] * $resistance / 1000.0}] [expr {[dict get $fitted capacitance] * $capacitance}]]
  }
  puts $stream ""
  puts $stream [format "# vias at %.3f times the LEF's resistance" [dict get $fitted via]]
  foreach via $vias {
    puts $stream [format "set_layer_rc -via %s -resistance %.4e" $via \
      [expr {[dict get $fitted via] * [dict get $lef_vias $via] / 1000.0}]]
  }
  puts $stream ""
  puts $stream "# wires on the placement, clock wires alike"
  foreach kind {signal clock} {
    puts $stream [format "set_wire_rc -%s -resistance %.4e -capacitance %.4e" $kind \
      [expr {[dict get $fitted placed_resistance] / 1000.0}] [dict get $fitted placed_capacitance]]
  }
  close $stream
  flow_step "wrote $out/rc_fitted_$corner.tcl"
}

# write the candidate
# The candidate is read between the platform's values and the layout tool's rules, where the flow
# would read it. Unless another is given, it sets the vias to the LEF's resistance, which the
# extraction takes.
if {$candidate eq ""} {
  set candidate $out/rc_candidate.tcl
  set stream [open $candidate w]
  puts $stream "# Vias at the technology LEF's resistance"
  puts $stream ""
  foreach via $vias {
    puts $stream [format "set_layer_rc -via %s -resistance %.4e" $via [expr {[dict get $lef_vias $via] / 1000.0}]]
  }
  close $stream
}

# time the candidate
source [flow_env FLOW_RC]
source $candidate
flow_hook read_rc
flow_step "estimates with $candidate"
rc_estimate candidate_placement -placement
rc_estimate candidate_global -global_routing

# time the fitted values
foreach corner $corners {
  source $out/rc_fitted_$corner.tcl
  flow_step "estimates on $out/rc_fitted_$corner.tcl"
  rc_estimate ${corner}_values_placement -placement $corner
  rc_estimate ${corner}_values_global -global_routing $corner
  foreach kind {placement global} {
    dict set rc_nets fitted_$kind $corner [dict get $rc_nets ${corner}_values_$kind $corner]
  }
}

# bin the extracted nets
set binned 0
foreach net [dict keys [dict get $rc_nets extracted [lindex $corners 0]]] {
  if {![dict exists $kinds $net] || ![dict exists $detailed $net]} {
    continue
  }
  set kind [dict get $kinds $net]
  lassign [dict get $detailed $net] length per_layer
  set fanout [lindex [dict get $rc_nets extracted [lindex $corners 0] $net] 4]
  if {$fanout == 0} {
    continue
  }
  set length_bin [expr {$length < 25 ? "0-25um" : $length < 100 ? "25-100um" : $length < 300 ? "100-300um" : \
    $length < 1000 ? "300-1000um" : "1000um+"}]
  set fanout_bin [expr {$fanout == 1 ? "1" : $fanout < 4 ? "2-3" : $fanout < 8 ? "4-7" : $fanout < 16 ? "8-15" : "16+"}]
  set most 0.0
  set layer "-"
  foreach name $layers value $per_layer {
    if {$value > $most} {
      set most $value
      set layer $name
    }
  }
  lappend bin_nets([list kind $kind]) $net
  lappend bin_nets([list kind all]) $net
  lappend bin_nets([list length $length_bin]) $net
  lappend bin_nets([list fanout $fanout_bin]) $net
  lappend bin_nets([list layer $layer]) $net
  if {$kind eq "clock"} {
    lappend bin_nets([list clock_length $length_bin]) $net
  }
  incr binned
}
set extracted_count [dict size [dict get $rc_nets extracted [lindex $corners 0]]]
if {$binned < 0.95 * $extracted_count} {
  flow_fail "only $binned of $extracted_count extracted nets have a kind and a routed length"
}
set orders [dict create \
  kind {signal clock all} \
  length {0-25um 25-100um 100-300um 300-1000um 1000um+} \
  fanout {1 2-3 4-7 8-15 16+} \
  layer $layers \
  clock_length {0-25um 25-100um 100-300um 300-1000um 1000um+}]
flow_step "binned $binned of $extracted_count extracted nets"

# write the report
set sources {placement global own candidate_placement candidate_global fitted_placement fitted_global}
set timed {placement global own candidate_placement candidate_global}
foreach corner $corners {
  lappend timed ${corner}_values_placement ${corner}_values_global
}
set stream [open $out/rc_compare.rpt w]
puts $stream "rc_compare $design"
puts $stream "layout [flow_env FLOW_IN]"
puts $stream "extraction $spef_dir"
puts $stream "global_routes $global_source"
puts $stream "candidate $candidate"
puts $stream "fitted_values $out/rc_fitted_<corner>.tcl"
puts $stream "load_pins_without_library_capacitance $rc_unknown_pins"
puts $stream ""

# add the worst slacks
puts $stream [format "%-8s %-24s %10s %10s %10s %10s" slack source setup_slow setup_fast hold_slow hold_fast]
foreach source [linsert $timed end extracted] {
  set values [dict get $rc_slacks $source]
  puts $stream [format "%-8s %-24s %10.3f %10.3f %10.3f %10.3f" slack $source \
    {*}[lmap key {setup_slow setup_fast hold_slow hold_fast} {dict get $values $key}]]
}
set reference [dict get $rc_slacks extracted]
foreach source $timed {
  set values [dict get $rc_slacks $source]
  puts $stream [format "%-8s %-24s %+10.3f %+10.3f %+10.3f %+10.3f" error $source \
    {*}[lmap key {setup_slow setup_fast hold_slow hold_fast} {expr {[dict get $values $key] - [dict get $reference $key]}}]]
}
puts $stream ""

# add the slack errors end by end
# It gives each source's slack less the extraction's, on the ends nearest to failing on the extraction.
puts $stream [format "%-8s %-6s %-24s %5s %9s %9s %9s %9s %9s" ends side source count median p95 p99 most over_20ps]
foreach side {setup hold} {
  set reference [dict get $rc_end_slacks extracted $side]
  foreach source $timed {
    set errors [lsort -real [lmap value [dict get $rc_end_slacks $source $side] base $reference {expr {$value - $base}}]]
    set count [llength $errors]
    set over [llength [lmap error $errors {if {$error > 0.020} {set error} else continue}]]
    puts $stream [format "%-8s %-6s %-24s %5d %+9.3f %+9.3f %+9.3f %+9.3f %9d" ends $side $source $count \
      [lindex $errors [expr {$count / 2}]] [lindex $errors [expr {int(0.95 * ($count - 1))}]] \
      [lindex $errors [expr {int(0.99 * ($count - 1))}]] [lindex $errors end] $over]
  }
}
puts $stream ""

# add the clock arrivals
# The fitted sources show each corner on that corner's values.
puts $stream [format "%-8s %-22s %-6s %8s %8s %8s %8s" clock source corner ins_min ins_max ins_mean skew]
set clock_rows {}
foreach source [linsert $sources end extracted] {
  foreach corner $corners {
    lappend clock_rows $source [dict get $rc_clocks [string map [list fitted_ ${corner}_values_] $source] $corner]
  }
}
foreach {stage file} $stage_clocks {
  set clock_stream [open $file]
  foreach line [split [string trim [read $clock_stream]] "\n"] {
    lappend clock_rows "stage $stage" $line
  }
  close $clock_stream
}
foreach {label line} $clock_rows {
  set fields [dict create]
  foreach {key value} [lrange $line 2 end] {
    dict set fields $key $value
  }
  foreach key {corner insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns} {
    if {![dict exists $fields $key]} {
      flow_fail "unparsed clock line ($label): $line"
    }
  }
  puts $stream [format "%-8s %-22s %-6s %8.3f %8.3f %8.3f %8.3f" clock $label [dict get $fields corner] \
    {*}[lmap key {insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns} {dict get $fields $key}]]
}
puts $stream ""

# add the ratio tables
set short {place glob own c_place c_glob f_place f_glob}
foreach corner $corners {
  set reference [dict get $rc_nets extracted $corner]
  foreach grouping {kind length fanout layer clock_length} {
    foreach {quantity index unit scale} {C 0 fF 1000 R 2 ohm 1 D 3 ps 1} {
      puts $stream [format "%-5s %-4s %-12s %-2s %-10s %6s %11s |%s" ratio $corner $grouping $quantity bin nets \
        ext_$unit [join [lmap name $short {format %8s $name}] ""]]
      foreach bin [dict get $orders $grouping] {
        if {![info exists bin_nets([list $grouping $bin])]} {
          continue
        }
        set members $bin_nets([list $grouping $bin])
        set whole 0.0
        foreach net $members {
          set value [lindex [dict get $reference $net] $index]
          if {$value ne ""} {
            set whole [expr {$whole + $value}]
          }
        }
        set line [format "%-5s %-4s %-12s %-2s %-10s %6d %11.1f |" ratio $corner $grouping $quantity $bin \
          [llength $members] [expr {$whole * $scale}]]
        foreach source $sources {
          set nets [dict get $rc_nets $source $corner]
          set part 0.0
          set part_reference 0.0
          foreach net $members {
            if {![dict exists $nets $net]} {
              continue
            }
            set value [lindex [dict get $nets $net] $index]
            set value_reference [lindex [dict get $reference $net] $index]
            if {$value ne "" && $value_reference ne ""} {
              set part [expr {$part + $value}]
              set part_reference [expr {$part_reference + $value_reference}]
            }
          }
          append line [format %8s [rc_ratio $part $part_reference]]
        }
        puts $stream $line
      }
      puts $stream ""
    }
  }
}

# add the shares of the LEF's values
puts $stream [format "%-6s %-6s %-12s %11s %11s %11s %12s %12s" share corner source capacitance wire via \
  placed_ohm/um placed_fF/um]
foreach corner $corners {
  foreach source {placement global extracted} {
    set values [dict get $shares $source $corner]
    puts $stream [format "%-6s %-6s %-12s %11.3f %11.3f %11.3f %12.3f %12.4f" share $corner $source \
      [dict get $values capacitance] [dict get $values wire] [dict get $values via] \
      [dict get $values placed_resistance] [expr {[dict get $values placed_capacitance] * 1000}]]
  }
}
puts $stream ""

# add the values of the flow and the fit
puts $stream [format "%-6s %-6s %-10s %12s %12s %12s %12s %12s %12s" value corner name \
  lef_ohm/um lef_fF/um flow_ohm/um flow_fF/um fit_ohm/um fit_fF/um]
foreach corner $corners {
  set fitted [dict get $shares extracted $corner]
  foreach layer $routing_layers {
    lassign [dict get $lef_layers $layer] resistance capacitance
    lassign [dict get $flow_values $corner layer $layer] flow_resistance flow_capacitance
    puts $stream [format "%-6s %-6s %-10s %12.4f %12.4f %12.4f %12.4f %12.4f %12.4f" value $corner $layer \
      $resistance [expr {$capacitance * 1000}] [expr {$flow_resistance * 1000}] [expr {$flow_capacitance * 1000}] \
      [expr {[dict get $fitted wire] * $resistance}] [expr {[dict get $fitted capacitance] * $capacitance * 1000}]]
  }
  foreach via $vias {
    puts $stream [format "%-6s %-6s %-10s %12.4f %12s %12.4f %12s %12.4f %12s" value $corner $via \
      [dict get $lef_vias $via] - [expr {[dict get $flow_values $corner via $via] * 1000}] - \
      [expr {[dict get $fitted via] * [dict get $lef_vias $via]}] -]
  }
}
puts $stream ""

# add the longest nets
puts $stream [format "%-8s %-40s %8s %10s %10s %10s %10s %10s %10s %10s %10s" long net length_um \
  C_ext_fF C_glob_fF C_cand_fF R_ext_ohm R_glob_ohm R_cand_ohm D_ext_ps D_cand_ps]
set corner [lindex $corners 0]
set longest [lsort -real -decreasing -index 1 [lmap net $bin_nets([list kind all]) {list $net [lindex [dict get $detailed $net] 0]}]]
foreach entry [lrange $longest 0 19] {
  lassign $entry net length
  set values {}
  foreach source {extracted global candidate_global} {
    if {![dict exists $rc_nets $source $corner $net]} {
      set values ""
      break
    }
    lappend values [dict get $rc_nets $source $corner $net]
  }
  if {$values eq ""} {
    continue
  }
  lassign $values extracted global candidate
  puts $stream [format "%-8s %-40s %8.0f %10.1f %10.1f %10.1f %10.0f %10.0f %10.0f %10s %10s" long $net $length \
    {*}[lmap value [list $extracted $global $candidate] {expr {[lindex $value 0] * 1000}}] \
    {*}[lmap value [list $extracted $global $candidate] {lindex $value 2}] \
    {*}[lmap value [list $extracted $candidate] {expr {[lindex $value 3] eq "" ? "-" : [format %.1f [lindex $value 3]]}}]]
}
close $stream

# write the ends
foreach side {setup hold} {
  set stream [open $out/ends_$side.tsv w]
  puts $stream [join [concat end extracted $timed] \t]
  set i 0
  foreach pin $rc_ends($side) {
    set row [list [get_full_name $pin]]
    foreach source [linsert $timed 0 extracted] {
      lappend row [format %.4f [lindex [dict get $rc_end_slacks $source $side] $i]]
    }
    puts $stream [join $row \t]
    incr i
  }
  close $stream
}

# write the nets
foreach corner $corners {
  set stream [open $out/nets_$corner.tsv w]
  set columns {net kind fanout length_um layer}
  foreach source [linsert $sources end extracted] {
    lappend columns ${source}_C_fF ${source}_R_ohm ${source}_D_ps
  }
  puts $stream [join $columns \t]
  foreach bin [dict get $orders layer] {
    if {![info exists bin_nets([list layer $bin])]} {
      continue
    }
    foreach net $bin_nets([list layer $bin]) {
      set row [list $net [dict get $kinds $net] [lindex [dict get $rc_nets extracted $corner $net] 4] \
        [lindex [dict get $detailed $net] 0] $bin]
      foreach source [linsert $sources end extracted] {
        if {[dict exists $rc_nets $source $corner $net]} {
          lassign [dict get $rc_nets $source $corner $net] total parts resistance delay
          lappend row [format %.3f [expr {$total * 1000}]] [format %.2f $resistance] \
            [expr {$delay eq "" ? "-" : [format %.3f $delay]}]
        } else {
          lappend row - - -
        }
      }
      puts $stream [join $row \t]
    }
  }
  close $stream
}
flow_step "wrote $out/rc_compare.rpt, the ends and the nets of each corner"
