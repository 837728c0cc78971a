# Flat layout for timing with neighbours

# read the flat layout of both levels and its parasitics, failing on any driver without them
proc xtalk_load {corner def sdc spef args} {
  foreach lib [flow_env FLOW_LIBS_[string toupper $corner]] {
    read_liberty $lib
  }
  read_lef [flow_env FLOW_TECH_LEF]
  read_lef [flow_env FLOW_CELL_LEF]
  foreach lef [flow_env FLOW_MACRO_LEFS] {
    read_lef $lef
  }
  read_def $def
  # The parasitics come before the constraints, as in sign-off and the flat timing, since the
  # constraints set the port budgets from the clock arrivals that they find when read.
  read_spef {*}$args $spef
  set ::clock_tree_built 1
  flow_read_constraints $sdc
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts $text
    flow_fail "no annotation summary from the timer"
  }
  if {$bare > 0 || $partial > 0} {
    flow_fail "$bare drivers without parasitics and $partial only in part"
  }
}

# time with the neighbours that switch within each net's timing window
# Only the crosstalk terms of the sign-off aim are taken: its fitted terms and the virtual clocks
# that follow the tree stay off, so that the grounded and windowed tables differ by crosstalk alone.
proc xtalk_windows {} {
  set_signoff_aim -coupling 2
  set_signoff_parts -fitted_terms 0 -follow_tree 0
  flow_step "aim [get_signoff_aim], parts [get_signoff_parts]"
}
