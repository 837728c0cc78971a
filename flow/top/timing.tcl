# top level timing procedures

# worst slack of the paths into or out of a set of partition pins
proc top_pin_slack {pins side direction} {
  if {[llength $pins] == 0} {
    return ""
  }
  set option [expr {$direction eq "in" ? "-to" : "-through"}]
  set worst ""
  foreach path [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# budget slack of every partition, by pin group
# The stages time the partitions by their budget views, so these slacks are the margins
# on the partition's own port budgets.
proc top_report_budgets {file} {
  set groups {
    in pix_* in cfg_* in upr_* in rst_n in scan_in*
    out vsum_* out scan_out*
  }
  set stream [open $file w]
  set misses 0
  foreach strip [lsort -command flow_compare_names [flow_insts_of_master $::strip_master]] {
    set name [$strip getName]
    foreach {direction group} $groups {
      set pins [get_pins -quiet $name/$group]
      foreach side {max min} {
        set worst [top_pin_slack $pins $side $direction]
        if {$worst eq ""} {
          puts $stream [format "budget %s %-9s %s none" $name $group $side]
          continue
        }
        lassign $worst slack end
        set verdict [expr {$slack < 0 ? "MISS" : "met"}]
        if {$slack < 0} {
          incr misses
        }
        puts $stream [format "budget %s %-9s %s %7.3f %s %s" $name $group $side $slack $verdict $end]
      }
    }
  }
  puts $stream "budget_misses $misses"
  close $stream
  flow_step "partition budgets: $misses groups miss, see $file"
  return $misses
}

# open a stage behind the built tree at both corners
# The first timing of a session warns once that the partition's view can't tell that pins on
# one net switch together. It is run ahead of the constraints, whose reading fails on any
# warning, and the constraints are then read again against the tree.
proc top_open_built {} {
  flow_open $::corners
  estimate_parasitics -placement
  sta::worst_slack -max
  set ::clock_tree_built 1
  flow_read_constraints [flow_env FLOW_SDC]
}

# nets longer than a length, by their pins' bounding box, and the cells that drive them
proc top_long_nets {length} {
  set block [ord::get_db_block]
  set limit [expr {$length * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set nets {}
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $limit} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  flow_step [format "%d nets longer than %.0f um, %d cells drive them" [llength $nets] $length [llength $drivers]]
  return [list [get_nets $nets] [get_cells [lsort -unique $drivers]]]
}

# mend the ends that hold repair leaves
# Hold repair can give up on an end rather than delay the other loads of its net,
# such as a store bank's data pin on a register output that also feeds the register's own
# enable loop. Each end that it leaves failing, with setup slack to spare, gets delay cells of
# its own ahead of the pin, one a round, until it meets the margin.
proc top_mend_hold {margin cell setup_spare parasitics} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup ne "" && [get_property $setup slack] > $setup_spare} {
      lappend pins $pin
    }
  }
  set mended 0
  for {set round 0} {$round < 6} {incr round} {
    set short {}
    foreach pin $pins {
      if {[get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack] < $margin} {
        lappend short $pin
      }
    }
    if {[llength $short] == 0} {
      break
    }
    foreach pin $short {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_end -net_name hold_end
      incr mended
    }
    estimate_parasitics $parasitics
  }
  flow_step "$mended delay cells ahead of [llength $pins] ends that hold repair left failing"
}
