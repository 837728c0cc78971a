# layout session procedures

proc flow_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flow: $name is not set"
  }
  return [string trim $::env($name)]
}

proc flow_step {text} {
  puts "flow: $text"
}

# libraries of one corner
proc flow_read_libraries {corner} {
  read_lef [flow_env FLOW_TECH_LEF]
  read_lef [flow_env FLOW_CELL_LEF]
  foreach lef [flow_env FLOW_MACRO_LEFS] {
    read_lef $lef
  }
  set variable FLOW_LIBS_[string toupper $corner]
  foreach lib [flow_env $variable] {
    read_liberty $lib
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
}

# parasitics estimate
proc flow_read_rc {} {
  source [flow_env FLOW_RC]
}

# open a saved stage
proc flow_open {corner} {
  set_thread_count $::threads
  flow_read_libraries $corner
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
