# layout session procedures

set flow_common [file dirname [file normalize [info script]]]

proc flow_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flow: $name is not set"
  }
  return [string trim $::env($name)]
}

proc flow_step {text} {
  puts "flow: $text"
}

# libraries of one corner, or of several in one session
proc flow_read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef [flow_env FLOW_TECH_LEF]
  read_lef [flow_env FLOW_CELL_LEF]
  foreach lef [flow_env FLOW_MACRO_LEFS] {
    read_lef $lef
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [flow_env FLOW_LIBS_[string toupper $corner]] {
      read_liberty {*}$options $lib
    }
  }
}

# constraints, failing on anything that matches nothing
proc flow_read_constraints {sdc} {
  flow_step "constraints $sdc"
  tee -variable ::flow_sdc_log [list read_sdc $sdc]
  set findings {}
  foreach line [split $::flow_sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      lappend findings $line
    }
  }
  if {[llength $findings] > 0} {
    puts "flow: FAIL constraints: [llength $findings] findings while reading $sdc"
    foreach line $findings {
      puts "flow:   $line"
    }
    exit 1
  }
  if {[info procs ::at_mean_arrival] ne "" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock [all_clocks] {
      set options [at_mean_arrival [get_name $clock]]
      set at [lsearch -exact $options -reference_pin]
      if {$at >= 0} {
        flow_step "port delays of [get_name $clock] count from [get_full_name [lindex $options $at+1]]"
      }
    }
  }
}

# hooks of the layout tool, where the make include names a file
if {[info exists ::env(FLOW_HOOKS)] && [string trim $::env(FLOW_HOOKS)] ne ""} {
  source [string trim $::env(FLOW_HOOKS)]
}

# run a hook if the tool has one
proc flow_hook {name args} {
  if {[info procs ::hook_$name] eq ""} {
    return 0
  }
  uplevel #0 [list ::hook_$name {*}$args]
  return 1
}

# build the clock tree, with the tool's skew bound where it has one
proc flow_clock_tree {max_skew args} {
  if {[flow_hook clock_tree $max_skew {*}$args]} {
    return
  }
  clock_tree_synthesis {*}$args
}

# space the clock nets at the registers
# The tree builder gives its rule to the upper levels only. A spacing of 0 leaves the register nets on the default rule.
proc flow_space_clock_leaves {spacing} {
  if {$spacing == 0} {
    return
  }
  create_ndr -name clock_leaf -spacing "*$spacing"
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_leaf -net [$net getName]
      incr count
    }
  }
  flow_step "clock_leaf rule on $count register clock nets"
}

# count the router's violations on the routed wires
# Only the layout tool's own check can count them, so a tool without one fails here.
proc flow_route_violations {report} {
  if {[info procs ::hook_route_violations] eq ""} {
    flow_fail "the layout tool has no route check"
  }
  return [::hook_route_violations $report]
}

# route the cells that a repair stage put into a routed layout
proc flow_route_patch {} {
  if {[info procs ::hook_route_patch] eq ""} {
    flow_fail "the layout tool has no patch router"
  }
  ::hook_route_patch
}

# ends named by the timing with neighbours, as a dict of pin and worst slack for one check
# A file that holds a line of another form, or no header, stops the stage.
proc flow_read_window_ends {files check} {
  set ends [dict create]
  foreach file $files {
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {![string match "# ends with timing windows*" [lindex $lines 0]]} {
      flow_fail "$file is no list of ends with timing windows"
    }
    foreach line [lrange $lines 1 end] {
      if {[llength $line] != 3 || [lindex $line 0] ni {setup hold reference} || ![string is double -strict [lindex $line 2]]} {
        flow_fail "unread line in $file: $line"
      }
      lassign $line kind pin slack
      if {$kind eq $check && (![dict exists $ends $pin] || [dict get $ends $pin] > $slack)} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# timing with the neighbours' switching windows, on or off
# Only the layout tool can time with windows, so a tool without that fails here.
proc flow_window_timing {on} {
  if {[info procs ::hook_window_timing] eq ""} {
    flow_fail "the layout tool has no timing with switching windows"
  }
  ::hook_window_timing $on
}

# put a delay cell ahead of each hold end that the timing windows named, and route the patch
# Each end gets the smallest cell whose hold at the fast corner covers its shortfall. Where a
# window setup aim is given, the cells of the setup ends that windows take below zero are sized
# up with windows on, to that aim; without one, a named setup end stops the stage. Setup ends
# below the aim with every coupling doubled get their cells sized up on the doubled wires, where
# a late parasitics file is given.
proc flow_mend_window_ends {files aim cells out {late_spef ""} {reference_aim 0.0} {window_setup_aim ""}} {
  set setup_ends [flow_read_window_ends $files setup]
  if {[dict size $setup_ends] > 0 && $window_setup_aim eq ""} {
    flow_fail "setup ends below zero with windows: [join [dict keys $setup_ends] {, }]"
  }
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # size up the cells of the setup ends that windows take below zero
  if {[dict size $setup_ends] > 0} {
    flow_window_timing 1
    dict for {pin slack} $setup_ends {
      flow_step [format "%s: %.3f ns with windows" $pin $slack]
    }
    repair_timing -setup -setup_margin $window_setup_aim -sequence size -skip_last_gasp
    set missed {}
    dict for {pin slack} $setup_ends {
      set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack]
      flow_step [format "%s: %.3f ns with windows after sizing" $pin $after]
      if {$after < 0.0} {
        lappend missed $pin
      }
    }
    flow_window_timing 0
    if {[llength $missed] > 0} {
      flow_fail "setup ends still below zero with windows after sizing: [join $missed {, }]"
    }
  }
  set hold_ends [flow_read_window_ends $files hold]
  flow_step "[dict size $hold_ends] hold ends below $aim ns with windows"

  # size up the cells of the ends that doubled couplings take below the aim
  set reference_ends [flow_read_window_ends $files reference]
  if {[dict size $reference_ends] > 0} {
    if {$late_spef eq ""} {
      flow_fail "[dict size $reference_ends] setup ends below $reference_aim ns with doubled couplings, and no late parasitics"
    }
    read_spef -corner slow $late_spef
    dict for {pin slack} $reference_ends {
      flow_step [format "%s: %.3f ns with doubled couplings" $pin $slack]
    }
    repair_timing -setup -setup_margin $reference_aim -sequence size -skip_last_gasp
    dict for {pin slack} $reference_ends {
      flow_step [format "%s: %.3f ns with doubled couplings after sizing" $pin \
        [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack]]
    }
    flow_wires extracted $::corners
  }
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  flow_step "[llength $resized] cells sized up for windows and doubled couplings"

  # insert the cells
  set before [dict keys $masters]
  dict for {pin slack} $hold_ends {
    set need [expr {$aim - $slack}]
    set chosen ""
    foreach {cell gain} $cells {
      if {$gain >= $need} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      flow_fail [format "%s needs %.3f ns, more than one delay cell gives" $pin $need]
    }
    set grounded [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $chosen -buffer_name window_hold -net_name window_hold
    flow_step [format "%s: %.3f ns with windows, %.3f grounded, %s ahead of it" $pin $slack $grounded $chosen]
  }

  # place the new cells alone
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $before && [$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # route the changed nets
  if {[dict size $hold_ends] > 0 || [llength $resized] > 0} {
    set_thread_count $::route_threads
    flow_route_patch
  }
  dict for {pin slack} $hold_ends {
    flow_step [format "%s: %.3f ns grounded after the repair" $pin \
      [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]]
  }

  # count what the router left
  set violations [flow_route_violations $out/drc_check.rpt]
  set antennas [check_antennas -report_file $out/antenna.rpt]
  set stream [open $out/route.rpt w]
  puts $stream "drc $violations"
  puts $stream "antenna $antennas"
  puts $stream "window_ends [dict size $hold_ends]"
  puts $stream "sized [llength $resized]"
  close $stream
  flow_step "router violations $violations, antenna violations $antennas"
}

# constraints again once the tree is built and the wires are estimated or extracted
# The port budgets then count from the register nearest the mean clock arrival.
proc flow_read_built_constraints {} {
  set ::clock_tree_built 1
  flow_read_constraints [flow_env FLOW_SDC]
}

# wires for timing, and the constraints read again on them
# The SDC picks the register whose clock arrival the port delays count from when it is read, so it
# is read again whenever the wires change, as sign-off reads it on its extracted wires.
proc flow_wires {kind {corners {}}} {
  if {$kind eq "extracted"} {
    flow_read_extracted $corners
  } else {
    estimate_parasitics -$kind
  }
  flow_read_constraints [flow_env FLOW_SDC]
}

# parasitics estimate
# The vias take the technology LEF's resistance after the platform's values, which give them a
# tenth of what extraction reads.
proc flow_read_rc {} {
  source [flow_env FLOW_RC]
  source [file join $::flow_common vias.tcl]
  flow_hook read_rc
}

# extracted parasitics, scaled for each corner
# The wires are extracted once outside the layout tool, by the same extractor and rules as
# sign-off, whose resistance on long wires the tool's own extraction reads up to half as high.
proc flow_read_extracted {corners} {
  set folder [flow_env FLOW_SPEF_DIR]
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$options $folder/${::design}_$corner.spef
    flow_step "parasitics of $corner from $folder"
  }
}

# open a saved stage
proc flow_open {corners} {
  set_thread_count $::threads
  flow_read_libraries $corners
  read_db [flow_env FLOW_IN]
  flow_read_constraints [flow_env FLOW_SDC]
  flow_read_rc
}

# save a stage
proc flow_save {stage} {
  set out [flow_env FLOW_OUT]
  file mkdir $out
  write_db $out/$::design.odb
  write_def $out/$::design.def
  write_verilog $out/$::design.v
  flow_step "saved $stage in $out"
}

# fail a stage
proc flow_fail {text} {
  puts "flow: FAIL $text"
  exit 1
}
