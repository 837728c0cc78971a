# Tie cells at macros

# merge the tie cells of each macro
# Repair gives every tied macro pin a tie cell of its own. Neighbouring pins of one macro that take
# the same value share one tie cell instead, up to the fanout limit and within a span along the edge.
proc flow_merge_ties {limit span} {
  set span [expr {round($span * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        set out $iterm
      }
    }
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    lassign [$load getAvgXY] ok x y
    dict lappend groups "[$macro getName] [$master getName]" [list $x $y $inst $load $net]
  }
  set removed 0
  set kept {}
  dict for {key ties} $groups {
    set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
    set runs {}
    set run {}
    foreach tie $ties {
      if {[llength $run] == $limit || ([llength $run] > 0 && [lindex $tie 0] - [lindex $run 0 0] > $span)} {
        lappend runs $run
        set run {}
      }
      lappend run $tie
    }
    lappend runs $run
    foreach group $runs {
      lassign [lindex $group [expr {[llength $group] / 2}]] x y keep keep_load keep_net
      lappend kept $keep $keep_net
      foreach tie $group {
        lassign $tie x y inst load net
        if {$inst eq $keep} {
          continue
        }
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  foreach {inst net} $kept {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
  }
  return $removed
}
