# Tie cells at registers

# register pins of one tie net
# Scan inputs are left to the stitch, which takes them off the tie.
proc tie_cell_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || [[$inst getMaster] isBlock] || ![$iterm isInputSignal]
        || [[$iterm getMTerm] getName] ni $::tie_split_pins} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# ties whose register pins pass the fanout limit
proc tie_drivers {limit} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [llength [tie_cell_loads [$iterm getNet] $inst]] > $limit} {
        lappend drivers $inst [$iterm getNet]
      }
    }
  }
  return $drivers
}

# give a group of pins a tie cell and a net of their own
proc tie_group_create {master pins name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_cell]
  set net [odb::dbNet_create $block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  return $inst
}

# split the register pins of each large tie net
# The pins are taken in name order, which keeps a register bank's pins together until
# placement gives them places. Each group's net is held, so that no repair buffers it.
proc flow_split_ties {limit} {
  set groups 0
  foreach {driver net} [tie_drivers $limit] {
    set master [$driver getMaster]
    set kind [expr {[string match *tiehi* [$master getName]] ? "hi" : "lo"}]
    set loads [lsort -command tie_compare_pins [tie_cell_loads $net $driver]]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set pins [lrange $loads $first [expr {$first + $limit - 1}]]
      tie_group_create $master $pins tie_${kind}_[incr ::tie_groups]
      incr groups
    }
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $groups
}

proc tie_compare_pins {a b} {
  flow_compare_names [$a getInst] [$b getInst]
}

# halve a list of pins across its longer side until each part fits a tie cell
# Each cut falls on a whole number of groups, so the parts stay full.
proc tie_bisect {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    lappend points [list $x $y $pin]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set cut [expr {int(ceil([llength $pins] / double($limit) / 2)) * $limit}]
  set sorted [lmap point $points {lindex $point 2}]
  concat [tie_bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit] [tie_bisect [lrange $sorted $cut end] $limit]
}

# regroup the held tie nets by location
# After global placement the pins of each kind are grouped again by place, and each tie
# cell stands at the middle of its group for the legalizer.
proc flow_regroup_ties {limit} {
  set block [ord::get_db_block]
  set kinds [dict create]
  foreach net [$block getNets] {
    if {![regexp {^tie_(hi|lo)_[0-9]+$} [$net getName] -> kind]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend kinds $kind [list [$iterm getInst] $net]
      } else {
        dict lappend kinds ${kind}_pins $iterm
      }
    }
  }
  set moved 0
  foreach kind {hi lo} {
    if {![dict exists $kinds $kind]} {
      continue
    }
    set pins [dict get $kinds ${kind}_pins]
    set groups [tie_bisect $pins $limit]
    set ties [dict get $kinds $kind]
    if {[llength $groups] != [llength $ties]} {
      flow_fail "tie_$kind: [llength $groups] groups for [llength $ties] tie cells"
    }
    foreach tie $ties {
      [lindex $tie 1] setDoNotTouch 0
    }
    foreach pin $pins {
      $pin disconnect
    }
    foreach group $groups tie $ties {
      lassign $tie inst net
      set xs {}
      set ys {}
      foreach pin $group {
        $pin connect $net
        lassign [$pin getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr moved
    }
  }
  return $moved
}
