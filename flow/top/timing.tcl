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
