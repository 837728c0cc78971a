# top level scan stitch

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
source $flow_dir/common/session.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/chains.tcl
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

# point at a share of the way from one point to another
proc between {from to share} {
  lmap a $from b $to {expr {round($a + $share * ($b - $a))}}
}

# take the free flop nearest to a point
proc take_free {where} {
  set best ""
  set best_distance 0
  dict for {inst place} $::free {
    set gap [distance $where $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    flow_fail "no free flop left near $where"
  }
  dict unset ::free $best
  list $best $best_distance
}

# take the free flop nearest to a port and move it beside the port
# The move is small for a stream or output register, which the placer keeps near its own
# edge, and the detailed placement step legalizes it.
proc take_nearest {port} {
  set where [port_center $port]
  lassign [take_free $where] best best_distance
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

# centre of a partition pin
proc pin_center {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin_name"
  }
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# join flops in order from a net, returning the net of the last
proc feed_chain {net flops} {
  foreach inst $flops {
    feed $inst $net
    set net [scan_q_net $::block $inst]
  }
  return $net
}

# lengths of the partition chains, traced on the partition's own layout
set strip_lengths [top_strip_lengths [flow_env FLOW_STRIP_CHAINS] $scan_strip_chains]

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
set top_flops [dict size $free]
flow_step "stitching $top_flops top flops and [expr {4 * $scan_strip_chains}] partition chains of [dict values $strip_lengths] flops"
set beside {}
set chains {}

# take the flops beside the ports
# These come first, so that every scan port keeps the flop nearest to it.
set ends [dict create]
set strip_chains {}
foreach strip $strips {
  for {set j 0} {$j < $scan_strip_chains} {incr j} {
    set chain [expr {[lsearch -exact $strips $strip] * $scan_strip_chains + $j}]
    lappend strip_chains [list $chain $strip $j]
    dict set ends $chain [list [take_nearest "${scan_in_port}\[$chain\]"] [take_nearest "${scan_out_port}\[$chain\]"]]
  }
}
foreach chain $scan_top_chains {
  dict set ends $chain [list [take_nearest "${scan_in_port}\[$chain\]"] [take_nearest "${scan_out_port}\[$chain\]"]]
}

# share the flops out so that all chains come within one flop of the same length
set inner [tcl::mathop::+ {*}[dict values $strip_lengths]]
set chain_count [expr {[llength $strip_chains] + [llength $scan_top_chains]}]
set all_flops [expr {$top_flops + [llength $strips] * $inner}]
set target [expr {$all_flops / $chain_count}]
set spare [expr {$all_flops % $chain_count}]
flow_step "$all_flops scan flops in $chain_count chains, $target or [expr {$target + 1}] each"

# choose the segments of the chains through the partitions
# Each chain takes its top flops at even steps along its two legs, from its scan_in port to
# the partition's scan_in pin and from the partition's scan_out pin to its scan_out port,
# shared by the lengths of the legs. The chains take one flop each in turn, so that the
# first chain does not take the nearest flops of all the others.
set requests {}
set segments [dict create]
foreach item $strip_chains {
  lassign $item chain strip j
  set own [expr {$target + ($chain < $spare) - [dict get $strip_lengths $j]}]
  if {$own < 2} {
    flow_step "chain $chain: partition chain $j leaves no room for a segment, so the chains stay unequal"
    set own 2
  }
  set route [list [port_center "${scan_in_port}\[$chain\]"] [pin_center $strip "${scan_in_port}\[$j\]"] \
    [pin_center $strip "${scan_out_port}\[$j\]"] [port_center "${scan_out_port}\[$chain\]"]]
  set west [distance [lindex $route 0] [lindex $route 1]]
  set east [distance [lindex $route 2] [lindex $route 3]]
  set middle [expr {$own - 2}]
  set west_count [expr {$west + $east > 0 ? round(double($middle) * $west / ($west + $east)) : 0}]
  set legs [list west $west_count [lrange $route 0 1] east [expr {$middle - $west_count}] [lrange $route 2 3]]
  foreach {leg count ends_of_leg} $legs {
    dict set segments "$chain $leg" {}
    for {set step 0} {$step < $count} {incr step} {
      lappend requests [list $step $chain $leg [between {*}$ends_of_leg [expr {($step + 0.5) / $count}]]]
    }
  }
}
foreach request [lsort -integer -index 0 $requests] {
  lassign $request step chain leg where
  dict lappend segments "$chain $leg" [lindex [take_free $where] 0]
}

# order each segment west to east, the way both legs run
dict for {key members} $segments {
  set keyed [lmap inst $members {list $inst [lindex [scan_center $inst] 0]}]
  dict set segments $key [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

# stitch the partition chains
# Chain 4s + j runs from scan_in[4s + j] through its head flop and west segment into
# partition s, and from the partition through its east segment and tail flop to scan_out[4s + j].
foreach item $strip_chains {
  lassign $item chain strip j
  lassign [dict get $ends $chain] head tail
  set west [dict get $segments "$chain west"]
  set east [dict get $segments "$chain east"]
  set net [feed_chain [scan_port_net $block "${scan_in_port}\[$chain\]"] [concat [list $head] $west]]
  feed_pin $strip "${scan_in_port}\[$j\]" $net
  set net [feed_chain [pin_net $strip "${scan_out_port}\[$j\]"] [concat $east [list $tail]]]
  scan_drive_output $block "${scan_out_port}\[$chain\]" $net
  set own [expr {[llength $west] + [llength $east] + 2}]
  lappend chains [list $chain $own [expr {$own + [dict get $strip_lengths $j]}] [$head getName] [$tail getName] \
    "[$strip getName] ${scan_in_port}\[$j\], [llength $west] flops west and [llength $east] east of it"]
}

# stitch the top chains in lanes along the band
# The other flops are parted into lanes by their height within their column, so that every
# lane runs the whole band, also over the store SRAMs, where the band holds fewer flops.
# Each lane runs west to east.
set width [expr {int($scan_band * $dbu)}]
set columns [dict create]
dict for {inst place} $free {
  dict lappend columns [expr {[lindex $place 0] / $width}] [list $inst [lindex $place 1]]
}
set rest {}
dict for {key column} $columns {
  set rank 0
  foreach item [lsort -integer -index 1 $column] {
    lappend rest [list [lindex $item 0] [expr {($rank + 0.5) / [llength $column]}]]
    incr rank
  }
}
set rest [lsort -real -index 1 $rest]
set total [llength $rest]
set lane 0
set lanes [llength $scan_top_chains]
foreach chain $scan_top_chains {
  lassign [dict get $ends $chain] head tail
  set first [expr {$lane * $total / $lanes}]
  set last [expr {($lane + 1) * $total / $lanes - 1}]
  set members [lmap entry [lrange $rest $first $last] {lindex $entry 0}]
  set order [concat [list $head] [order_columns $members $width] [list $tail]]
  set net [feed_chain [scan_port_net $block "${scan_in_port}\[$chain\]"] $order]
  scan_drive_output $block "${scan_out_port}\[$chain\]" $net
  lappend chains [list $chain [llength $order] [llength $order] [$head getName] [$tail getName] "top lane $lane"]
  incr lane
}

# report the chains and the flops beside the ports
set stream [open $out/chains.rpt w]
foreach item [lsort -integer -index 0 $chains] {
  lassign $item chain count length head tail through
  set line [format "chain %d length %d top_flops %d head %s tail %s through %s" $chain $length $count $head $tail $through]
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
