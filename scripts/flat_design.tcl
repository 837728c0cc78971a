# Flat design of both levels

# read both levels' netlists and parasitics at one corner
# The partition's Liberty view is left out, so that every partition instance links to its
# own netlist and is timed cell by cell. The reference reads the late side from copies with every
# coupling doubled (FLAT_TOP_LATE_SPEF, FLAT_STRIP_LATE_SPEF) and the early side with none.
proc flat_read {corner {reference 0}} {
  set libs [flow_env FLOW_LIBS_[string toupper $corner]]
  foreach lib $libs {
    read_liberty $lib
  }
  puts "flat: netlists [flow_env FLAT_TOP_NETLIST] [flow_env FLAT_STRIP_NETLIST]"
  read_verilog [flow_env FLAT_STRIP_NETLIST]
  read_verilog [flow_env FLAT_TOP_NETLIST]
  link_design [flow_env FLAT_TOP]

  # check that every partition is its netlist
  set strips [get_cells -quiet -filter "ref_name == [flow_env FLAT_STRIP]" *]
  if {[llength $strips] != 4} {
    flow_fail "[llength $strips] instances of [flow_env FLAT_STRIP] found, 4 expected"
  }
  foreach strip $strips {
    if {![get_property $strip is_hierarchical]} {
      flow_fail "[get_full_name $strip] is a leaf cell, not the partition's netlist"
    }
  }

  # annotate each level's extracted wires
  # The timer keeps only the last of several unnamed late or early readings, so each side is read
  # under a name of its own and given to a scene. Its coupling factor takes effect only at zero
  # (a factor of 2 times as 1), so the late side's couplings are doubled in the files themselves.
  if {$reference} {
    set sides [list late [flow_env FLAT_TOP_LATE_SPEF] [flow_env FLAT_STRIP_LATE_SPEF] {-name late} \
      early [flow_env FLAT_TOP_SPEF] [flow_env FLAT_STRIP_SPEF] {-name early -coupling_reduction_factor 0}]
  } else {
    set sides [list {} [flow_env FLAT_TOP_SPEF] [flow_env FLAT_STRIP_SPEF] {}]
  }
  foreach {side top_spef strip_spef options} $sides {
    puts "flat: parasitics $top_spef $options"
    read_spef {*}$options $top_spef
    foreach strip $strips {
      puts "flat: parasitics $strip_spef on [get_full_name $strip] $options"
      read_spef {*}$options -path [get_full_name $strip] $strip_spef
    }
    set name [expr {$side eq "" ? {} : [list -name $side]}]
    with_output_to_variable text [list report_parasitic_annotation {*}$name]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      puts $text
      flow_fail "no annotation summary from the timer"
    }
    if {$bare > 0 || $partial > 0} {
      with_output_to_variable text [list report_parasitic_annotation {*}$name -report_unannotated]
      puts [join [lrange [split $text "\n"] 0 20] "\n"]
      flow_fail "$bare drivers without parasitics and $partial only in part"
    }
  }
  if {$reference} {
    define_scene [flow_env FLAT_CORNER] -liberty $libs -spef_min early -spef_max late
    puts "flat: scene [get_scenes], couplings doubled late and dropped early"
  }
  puts "flat: every driver annotated"
  return $strips
}

# read the constraints of one mode against the built tree, failing on any finding
proc flat_read_constraints {sdc} {
  set ::clock_tree_built 1
  with_output_to_variable text [list read_sdc $sdc]
  set findings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
  if {[llength $findings] > 0} {
    puts $text
    flow_fail "[llength $findings] findings while reading $sdc"
  }
  puts "flat: constraints $sdc"
}
