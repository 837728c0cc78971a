# laypnr hooks

# estimates from the extraction rules
# With the platform's wire values alone, the estimates at global route read setup 0.14 ns worse and hold 0.02 ns better than extraction.
proc hook_read_rc {} {
  set_extraction_rules_file [flow_env FLOW_RCX]
}

# clock tree with a skew bound
# The tree builder spends skew on slack unless -max_skew bounds it.
proc hook_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# the router's own check of the routed wires
proc hook_route_violations {report} {
  tee -variable check_log [list detailed_route -check_only -output_drc $report]
  set found [regexp -all -inline {Number of violations = ([0-9]+)} $check_log]
  if {[llength $found] == 0} {
    flow_fail "no violation count in the router's check"
  }
  return [lindex $found end]
}

# route the cells that a repair stage put into a routed layout
# The repair on extracted wires routes the changed nets and extracts again. With the margins at
# zero and the grounded timing met it changes no other cell.
proc hook_route_patch {} {
  repair_routed_timing -rounds 1 -skip_design -setup_margin 0.0 -hold_margin 0.0
}

# timing with the neighbours' switching windows, as in the crosstalk step, on or off
# The aim's fitted terms and its virtual clocks that follow the tree stay off there too.
proc hook_window_timing {on} {
  if {$on} {
    set_signoff_aim -coupling 2
    set_signoff_parts -fitted_terms 0 -follow_tree 0
  } else {
    set_signoff_aim -off
  }
}
