# top level scan stitch

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
flow_open slow
set out [flow_env FLOW_OUT]
file mkdir $out

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# take the free flop nearest to a port and move it beside the port
# The move is small for a stream or output register, which the placer keeps near its own
# edge, and the detailed placement step legalizes it.
proc take_nearest {port} {
  set where [port_center $port]
  set best ""
  set best_distance 0
  foreach inst [dict keys $::free] {
    set gap [distance $where [dict get $::free $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    flow_fail "no free flop for $port"
  }
  dict unset ::free $best
  set core [$::block getCoreArea]
  set width [[$best getMaster] getWidth]
  set height [[$best getMaster] getHeight]
  set row [expr {[$core yMin] + ([lindex $where 1] - [$core yMin]) / $height * $height}]
  set row [expr {min(max($row, [$core yMin]), [$core yMax] - $height)}]
  if {[lindex $where 0] < ([$core xMin] + [$core xMax]) / 2} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  $best setLocation $x $row
  set moved [distance $where [scan_center $best]]
  lappend ::beside [list $port [$best getName] [expr {$best_distance / double($::dbu)}] [expr {$moved / double($::dbu)}]]
  return $best
}

# join a flop's scan input to a net
proc feed {inst net} {
  set pin [$inst findITerm SCD]
  if {[$pin getNet] ne "NULL"} {
    set old [$pin getNet]
    $pin disconnect
    scan_remove_dead_driver $::block $old
  }
  $pin connect $net
}

# join a partition pin to a net, dropping the tie that held it
proc feed_pin {inst pin_name net} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin_name"
  }
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    scan_remove_dead_driver $::block $old
  }
  $pin connect $net
}

# find the net on a partition output pin
proc pin_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin_name"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_[string map {[ _ ] {}} $pin_name]"]
    $pin connect $net
  }
  return $net
}

# order flops west to east in columns, up and down in turn
proc order_columns {flops width} {
  set columns [dict create]
  foreach inst $flops {
    lassign [scan_center $inst] x y
    dict lappend columns [expr {$x / $width}] [list $inst $y]
  }
  set order {}
  set up 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$up} {
      set column [lreverse $column]
    }
    foreach item $column {
      lappend order [lindex $item 0]
    }
    set up [expr {!$up}]
  }
  return $order
}

# collect the placed scan flops
set free [dict create]
foreach inst [scan_flops $block] {
  if {![$inst isPlaced]} {
    flow_fail "[$inst getName] is not placed"
  }
  dict set free $inst [scan_center $inst]
}
set strips [lsort -command flow_compare_names [flow_insts_of_master $strip_master]]
if {[llength $strips] != 4} {
  flow_fail "expected 4 partitions, found [llength $strips]"
}
flow_step "stitching [dict size $free] top flops and [expr {4 * $scan_strip_chains}] partition chains"
set beside {}
set chains {}

# stitch the partition chains through top flops
# Chain 4s + j runs from scan_in[4s + j] through its head flop into partition s, and from
# the partition through its tail flop to scan_out[4s + j].
foreach strip $strips {
  set index [lsearch -exact $strips $strip]
  for {set j 0} {$j < $scan_strip_chains} {incr j} {
    set chain [expr {$index * $scan_strip_chains + $j}]
    set head [take_nearest "${scan_in_port}\[$chain\]"]
    set tail [take_nearest "${scan_out_port}\[$chain\]"]
    feed $head [scan_port_net $block "${scan_in_port}\[$chain\]"]
    feed_pin $strip "${scan_in_port}\[$j\]" [scan_q_net $block $head]
    feed $tail [pin_net $strip "${scan_out_port}\[$j\]"]
    scan_drive_output $block "${scan_out_port}\[$chain\]" [scan_q_net $block $tail]
    lappend chains [list $chain 2 [$head getName] [$tail getName] "[$strip getName] ${scan_in_port}\[$j\]"]
  }
}

# stitch the top chains in lanes along the band
# The heads and tails come first, so that every scan port keeps a flop beside it. The other
# flops are parted into lanes by height and each lane runs west to east.
set ends {}
foreach chain $scan_top_chains {
  lappend ends [list $chain [take_nearest "${scan_in_port}\[$chain\]"] [take_nearest "${scan_out_port}\[$chain\]"]]
}
set rest [lsort -integer -index 1 [lmap inst [dict keys $free] {list $inst [lindex [dict get $free $inst] 1]}]]
set total [llength $rest]
set width [expr {int($scan_band * $dbu)}]
set lane 0
foreach item $ends {
  lassign $item chain head tail
  set first [expr {$lane * $total / [llength $ends]}]
  set last [expr {($lane + 1) * $total / [llength $ends] - 1}]
  set members [lmap entry [lrange $rest $first $last] {lindex $entry 0}]
  set order [concat [list $head] [order_columns $members $width] [list $tail]]
  set previous [scan_port_net $block "${scan_in_port}\[$chain\]"]
  foreach inst $order {
    feed $inst $previous
    set previous [scan_q_net $block $inst]
  }
  scan_drive_output $block "${scan_out_port}\[$chain\]" $previous
  lappend chains [list $chain [llength $order] [$head getName] [$tail getName] "top lane $lane"]
  incr lane
}

# report the chains and the flops beside the ports
set stream [open $out/chains.rpt w]
foreach item [lsort -integer -index 0 $chains] {
  lassign $item chain count head tail through
  set line [format "chain %d top_flops %d head %s tail %s through %s" $chain $count $head $tail $through]
  puts $stream $line
  flow_step $line
}
foreach item $beside {
  lassign $item port name gap moved
  puts $stream [format "beside %s %s placed %.1f um moved to %.1f um" $port $name $gap $moved]
}
close $stream
global_connect
flow_save scan_stitch
