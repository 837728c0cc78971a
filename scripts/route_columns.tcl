# global route demand under the band straps

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/reports.tcl

read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_db [flow_env FLOW_IN]
set report [flow_env FLOW_REPORT]
set layers {Metal3 Metal5}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  flow_fail "the layout holds no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 5 || [llength $ys] < 5} {
  flow_fail "the gcell grid has [llength $xs] x [llength $ys] cells"
}

# find the band from its rows
set band_y0 {}
set band_y1 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$band_y0 eq "" || [$box yMin] < $band_y0} {
    set band_y0 [$box yMin]
  }
  if {$band_y1 eq "" || [$box yMax] > $band_y1} {
    set band_y1 [$box yMax]
  }
}
if {$band_y0 eq ""} {
  flow_fail "the layout has no rows"
}
set rows {}
for {set index 0} {$index < [llength $ys]} {incr index} {
  if {[lindex $ys $index] >= $band_y0 && [lindex $ys $index] < $band_y1} {
    lappend rows $index
  }
}

# find the band straps, each a column of gcells under its width
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $band_strap_layer} {
        continue
      }
      if {[$sbox yMin] > $band_y0 + $dbu || [$sbox yMax] < $band_y1} {
        continue
      }
      lappend straps [list [$sbox xMin] [$sbox xMax] $net_name]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
if {[llength $straps] == 0} {
  flow_fail "no $band_strap_layer strap crosses the band"
}

# sum demand and capacity of one column on one layer
proc column_load {column layer_name} {
  global grid tech rows
  set layer [$tech findLayer $layer_name]
  set demand 0
  set capacity 0
  set over 0
  set edges 0
  set peak 0.0
  set over_rows {}
  foreach row $rows {
    set cap [expr {int([$grid getCapacity $layer $column $row])}]
    set use [expr {int([$grid getUsage $layer $column $row])}]
    incr demand $use
    incr capacity $cap
    if {$cap > 0} {
      set peak [expr {max($peak, double($use) / $cap)}]
    }
    if {$use > $cap} {
      incr over [expr {$use - $cap}]
      incr edges
      lappend over_rows $row
    }
  }
  list $demand $capacity $peak $edges $over $over_rows
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# report each strap's columns and their neighbours
set out [open $report w]
puts $out [format "band %.2f to %.2f um, %d gcell rows, gcells %.2f um" [um $band_y0] [um $band_y1] \
  [llength $rows] [um [expr {[lindex $ys 1] - [lindex $ys 0]}]]]
puts $out "demand and capacity in tracks over the band's gcells, summed; peak is the fullest gcell"
puts $out [format "%-5s %9s %-7s %7s %8s %6s %6s %5s %-17s %8s" net x_um layer demand capacity ratio peak over rows_over neighbour]
set total_over 0
foreach strap $straps {
  lassign $strap x0 x1 net_name
  set first [$grid getXIdx [expr {$x0 + 1}]]
  set last [$grid getXIdx [expr {$x1 - 1}]]
  foreach layer_name $layers {
    set demand 0
    set capacity 0
    set peak 0.0
    set over 0
    set over_rows {}
    for {set column $first} {$column <= $last} {incr column} {
      lassign [column_load $column $layer_name] d c p e o r
      incr demand $d
      incr capacity $c
      set peak [expr {max($peak, $p)}]
      incr over $o
      set over_rows [concat $over_rows $r]
    }
    set near_demand 0
    set near_capacity 0
    foreach column [list [expr {$first - 2}] [expr {$last + 2}]] {
      if {$column < 0 || $column >= [llength $xs]} {
        continue
      }
      lassign [column_load $column $layer_name] d c
      incr near_demand $d
      incr near_capacity $c
    }
    set span "-"
    if {[llength $over_rows] > 0} {
      set over_rows [lsort -integer $over_rows]
      set span [format "%.0f-%.0f" [um [lindex $ys [lindex $over_rows 0]]] \
        [um [expr {[lindex $ys [lindex $over_rows end]] + [lindex $ys 1] - [lindex $ys 0]}]]]
    }
    set near [expr {$near_capacity > 0 ? double($near_demand) / $near_capacity : 0.0}]
    puts $out [format "%-5s %9.2f %-7s %7d %8d %6.3f %6.3f %5d %-17s %8.3f" $net_name [um $x0] $layer_name \
      $demand $capacity [expr {double($demand) / $capacity}] $peak $over $span $near]
    incr total_over $over
  }
}
puts $out "over in the strap columns on [join $layers { and }]: $total_over tracks"
close $out
puts "columns: [llength $straps] straps, $total_over tracks over in their columns, wrote $report"
