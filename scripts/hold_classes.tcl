# Hold paths of the top by class

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl
source $root/flow/common/session.tcl
source $root/flow/common/reports.tcl
source $root/flow/top/timing.tcl

# check the inputs
# The partition's views come from one folder for both corners, so that a run times the top
# against either the budget views or the partition's own views and never a mix.
set out [flow_env FLOW_OUT]
set spef_dir [flow_env FLOW_SPEF_DIR]
set view_dir [flow_env HOLD_VIEWS]
set view_name [flow_env HOLD_VIEW_NAME]
set corner [flow_env HOLD_CORNER]
if {$corner ni $corners} {
  flow_fail "HOLD_CORNER $corner is none of the flow's corners $corners"
}
set inputs [list [flow_env FLOW_IN] [flow_env FLOW_SDC] [flow_env FLOW_RC] [flow_env FLOW_RCX] [flow_env FLOW_TECH_LEF]]
foreach each $corners {
  set view [file join $view_dir ${strip_master}_$each.lib]
  set libs [flow_env FLOW_LIBS_[string toupper $each]]
  foreach lib $libs {
    if {[string match ${strip_master}_*.lib [file tail $lib]]} {
      flow_fail "FLOW_LIBS_[string toupper $each] already holds a partition view, $lib"
    }
  }
  set ::env(FLOW_LIBS_[string toupper $each]) [concat $libs [list $view]]
  lappend inputs $view [file join $spef_dir ${design}_$each.spef] {*}$libs
}
lappend inputs {*}[flow_env FLOW_MACRO_LEFS]
foreach file $inputs {
  if {![file readable $file]} {
    flow_fail "missing input $file"
  }
}
file mkdir $out

# open the layout behind its built tree
top_open_built
set block [ord::get_db_block]
set early_derate [expr {1.0 - $derate}]
set modes [list extracted estimate_charged estimate]

# tell a hold cell by its name
# The repair names its cells hold and a number, and the delay cells ahead of the ends that it
# leaves hold_end and a number. Nothing else in the top is named so.
proc hold_is_cell {name} {
  return [regexp {^hold(_end)?[0-9]+$} $name]
}

# name the kind of a path's start or end
# Registers are told apart by the clock gate that their clock passes through, so that
# register-to-register paths between the gated branches can be found.
proc hold_clock_gate {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    flow_fail "[$inst getName] has no net on its clock input"
  }
  set name [$net getName]
  if {[info exists ::gate_of($name)]} {
    return $::gate_of($name)
  }
  set gate "tree"
  foreach other [$net getITerms] {
    if {[$other getIoType] ne "OUTPUT"} {
      continue
    }
    set source [$other getInst]
    set master [[$source getMaster] getName]
    if {[string match *gcp* $master]} {
      set gate [$source getName]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set gate [hold_clock_gate [$source findITerm A]]
    } else {
      set gate "other:$master"
    }
  }
  set ::gate_of($name) $gate
  return $gate
}

proc hold_kind {pin} {
  set name [get_full_name $pin]
  if {[info exists ::kind_of($name)]} {
    return $::kind_of($name)
  }
  if {[$pin is_top_level_port]} {
    if {[$pin is_driver]} {
      set kind port_in
    } elseif {[string match ${::scan_out_port}* $name]} {
      set kind scan_port
    } else {
      set kind port_out
    }
    set ::kind_of($name) [list $kind ""]
    return $::kind_of($name)
  }
  set inst [$::block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    flow_fail "no instance of $name in the layout"
  }
  set master [[$inst getMaster] getName]
  set port [$pin port_name]
  set gate ""
  if {$master eq $::strip_master} {
    set scan 0
    foreach pattern $::strip_scan_pins {
      if {[string match $pattern $port]} {
        set scan 1
      }
    }
    if {[$pin is_driver]} {
      set kind [expr {$scan ? "strip_scan_out" : "strip_out"}]
    } else {
      set kind [expr {$scan ? "strip_scan_in" : "strip_in"}]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    set kind [expr {[$pin is_driver] ? "macro_out" : "macro_in"}]
  } elseif {[regexp {_s?df} $master]} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      flow_fail "register [$inst getName] has no pin CLK"
    }
    set gate [hold_clock_gate $clock]
    if {[$pin is_driver]} {
      set kind register
    } else {
      switch -- $port {
        D { set kind register_d }
        SCD { set kind register_scan }
        default { set kind register_[string tolower $port] }
      }
    }
  } elseif {[string match *gcp* $master]} {
    set kind gate_enable
  } else {
    set kind "cell_[expr {[$pin is_driver] ? {out} : {in}}]"
  }
  set ::kind_of($name) [list $kind $gate]
  return $::kind_of($name)
}

# class of a path by its start and end
# A path takes the first class of this list that fits it.
set classes {strip_out strip_in gated_branches scan other}
proc hold_class {start end} {
  lassign [hold_kind $start] start_kind start_gate
  lassign [hold_kind $end] end_kind end_gate
  if {$start_kind eq "strip_out" && $end_kind eq "register_d"} {
    return strip_out
  }
  if {$start_kind eq "register" && $end_kind eq "strip_in"} {
    return strip_in
  }
  if {$start_kind eq "register" && $end_kind eq "register_d" && $start_gate ne $end_gate
      && [string match u_lateral.* $start_gate] && [string match u_lateral.* $end_gate]} {
    return gated_branches
  }
  if {$start_kind eq "strip_scan_out" || $end_kind in {register_scan strip_scan_in scan_port}} {
    return scan
  }
  return other
}

# pins and arrivals along a path
proc hold_path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend points [list $pin [get_property $point arrival]]
  }
  return $points
}

proc hold_net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return [get_full_name $pin]
  }
  return [get_full_name $net]
}

# time the parasitics in force
# Every end's worst hold path at the corner is kept, with its start, its points and its slack.
proc hold_time {mode} {
  set paths [find_timing_paths -path_delay min -scene $::corner -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    flow_fail "no hold paths at $::corner under $mode"
  }
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    dict set ::end_paths $mode $end $path
    dict set ::end_slacks $mode $end [get_property $path slack]
  }
  set worst [sta::worst_slack -min -scene $::corner]
  dict set ::worst_slacks $mode $worst
  flow_step [format "timed %s at %s: %d hold ends, worst %.3f ns" $mode $::corner [llength $paths] $worst]
}

# time the extraction
# The extraction is timed before the estimate, because the nets that it leaves out would keep the
# last estimate, where the flow's final timing gives them none.
set end_paths [dict create]
set end_slacks [dict create]
set worst_slacks [dict create]
flow_read_extracted $corners
hold_time extracted

# classify the ends
set end_rows [dict create]
dict for {end path} [dict get $end_paths extracted] {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set class [hold_class $start_pin $end_pin]
  set detail "[lindex [hold_kind $start_pin] 0]>[lindex [hold_kind $end_pin] 0]"
  set points [hold_path_points $path]
  set cells 0
  set nets {}
  foreach point $points {
    set pin [lindex $point 0]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst_name [get_full_name [$pin instance]]
    if {[hold_is_cell $inst_name] && [$pin is_driver]} {
      incr cells
    }
    if {[$pin is_driver]} {
      lappend nets [hold_net_of $pin]
    }
  }
  set gates "[lindex [hold_kind $start_pin] 1]>[lindex [hold_kind $end_pin] 1]"
  dict set end_rows $end [dict create class $class detail $detail start [get_full_name $start_pin] gates $gates \
    cells $cells nets $nets points [lmap point $points {list [get_full_name [lindex $point 0]] [lindex $point 1]}]]
}
flow_step "classified [dict size $end_rows] ends"

# trace the hold cells
# A cell's paths are the worst hold path to each end through its output, at the corner, on
# the extraction.
set cell_rows [dict create]
set masters [dict create]
foreach inst [lsort -command flow_compare_names [$block getInsts]] {
  set name [$inst getName]
  if {![hold_is_cell $name]} {
    if {[string match hold* $name]} {
      flow_fail "$name looks like a hold cell but matches neither name of the repair's cells"
    }
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr masters $master
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      set output [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    }
  }
  if {$output eq ""} {
    flow_fail "hold cell $name has no output pin"
  }
  set paths [find_timing_paths -through $output -path_delay min -scene $corner -group_path_count 100000 \
    -endpoint_path_count 1]
  set ends {}
  set starts {}
  set path_classes {}
  set worst ""
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set class [hold_class [get_property $path startpoint] [get_property $path endpoint]]
    lappend ends $end
    set end_pins($end) [get_property $path endpoint]
    lappend starts [get_full_name [get_property $path startpoint]]
    if {$class ni $path_classes} {
      lappend path_classes $class
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set class none
  foreach each $classes {
    if {$each in $path_classes} {
      set class $each
      break
    }
  }
  dict set cell_rows $name [dict create master $master class $class classes $path_classes ends $ends starts $starts \
    worst $worst]
}
set end_cells [llength [lsearch -all -glob [dict keys $cell_rows] hold_end*]]
flow_step "traced [dict size $cell_rows] hold cells, $end_cells of them ahead of ends that the repair left"

# take the cells' delay off the ends that they serve
# Each run of hold cells on a path is cut out from the first cell's input to the next pin, which
# keeps the wire up to the first cell and drops the one after the last. The end keeps the least
# slack over its 20 worst paths, so a path that the cells made worst does not hide another.
set served [dict create]
dict for {name row} $cell_rows {
  foreach end [dict get $row ends] {
    dict set served $end 1
  }
}
set less_cells [dict create]
foreach end [dict keys $served] {
  set least ""
  foreach path [find_timing_paths -to $end_pins($end) -path_delay min -scene $corner -group_path_count 20 \
    -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set removed 0.0
    set run_start ""
    foreach point [hold_path_points $path] {
      lassign $point point_pin arrival
      set in_cell [expr {![$point_pin is_top_level_port] && [hold_is_cell [get_full_name [$point_pin instance]]]}]
      if {$in_cell && $run_start eq "" && ![$point_pin is_driver]} {
        set run_start $arrival
      } elseif {!$in_cell && $run_start ne ""} {
        set removed [expr {$removed + $arrival - $run_start}]
        set run_start ""
      }
    }
    set value [expr {[get_property $path slack] - $removed}]
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  dict set less_cells $end $least
}
flow_step "took the cells' delay off [dict size $less_cells] ends"

# time the estimate
# The estimate reads the global routes that the database keeps from the global route stage, which
# its repairs saw, so a layout without them stops here.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$routed == 0 || $guided < 0.9 * $routed} {
  flow_fail "only $guided of $routed routed nets keep their global routes"
}
flow_step "global routes: $guided of $routed routed nets keep them"
estimate_parasitics -global_routing
set_timing_derate -early [expr {$early_derate * $hold_wire_share}] -net_delay
hold_time estimate_charged
set_timing_derate -early $early_derate -net_delay
hold_time estimate

# trace the estimate's error on each end
# Where the worst path to an end runs through the same pins under the estimate and the
# extraction, the error of each stage goes to the net that the stage drives.
set error_rows [dict create]
set compared 0
dict for {end path} [dict get $end_paths estimate] {
  if {![dict exists $end_rows $end]} {
    continue
  }
  set error [expr {[dict get $end_slacks estimate $end] - [dict get $end_slacks extracted $end]}]
  set reference [dict get $end_rows $end points]
  set points [hold_path_points $path]
  if {[llength $points] != [llength $reference]} {
    dict set error_rows $end [dict create error $error same 0]
    continue
  }
  set same 1
  set shifts {}
  foreach point $points base $reference {
    if {[get_full_name [lindex $point 0]] ne [lindex $base 0]} {
      set same 0
      break
    }
    lappend shifts [expr {[lindex $point 1] - [lindex $base 1]}]
  }
  if {!$same} {
    dict set error_rows $end [dict create error $error same 0]
    continue
  }
  incr compared
  set arrival_error [lindex $shifts end]
  set top_net ""
  set top_error 0.0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set pin [lindex $points $i 0]
    if {![$pin is_driver]} {
      continue
    }
    set before [lindex $shifts [expr {max($i - 1, 0)}]]
    set stage [expr {[lindex $shifts [expr {$i + 1}]] - $before}]
    if {$top_net eq "" || $stage > $top_error} {
      set top_net [hold_net_of $pin]
      set top_error $stage
    }
  }
  dict set error_rows $end [dict create error $error same 1 arrival $arrival_error \
    required [expr {$arrival_error - $error}] net $top_net net_error $top_error]
}
flow_step "compared $compared ends stage by stage"

# mark the nets that cross the partition boundary
proc hold_boundary {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return "-"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::strip_master} {
      return 1
    }
  }
  return 0
}

# write the ends
set stream [open $out/hold_ends.tsv w]
puts $stream [join {end class detail start gates hold_cells slack_extracted slack_estimate_charged slack_estimate \
  slack_less_cells same_path arrival_error required_error top_net top_net_error top_net_boundary nets} \t]
foreach end [lsort [dict keys $end_rows]] {
  set row [dict get $end_rows $end]
  set line [list $end [dict get $row class] [dict get $row detail] [dict get $row start] [dict get $row gates] \
    [dict get $row cells]]
  foreach mode $modes {
    lappend line [expr {[dict exists $end_slacks $mode $end] ? [format %.4f [dict get $end_slacks $mode $end]] : "-"}]
  }
  lappend line [expr {[dict exists $less_cells $end] ? [format %.4f [dict get $less_cells $end]] : "-"}]
  if {[dict exists $error_rows $end] && [dict get $error_rows $end same]} {
    set errors [dict get $error_rows $end]
    lappend line 1 [format %.4f [dict get $errors arrival]] [format %.4f [dict get $errors required]] \
      [dict get $errors net] [format %.4f [dict get $errors net_error]] [hold_boundary [dict get $errors net]]
  } else {
    lappend line 0 - - - - -
  }
  lappend line [join [dict get $row nets] ,]
  puts $stream [join $line \t]
}
close $stream

# write the cells
set stream [open $out/hold_cells.tsv w]
puts $stream [join {cell master class classes ends worst_slack end_names start_names} \t]
dict for {name row} $cell_rows {
  set worst [dict get $row worst]
  puts $stream [join [list $name [dict get $row master] [dict get $row class] \
    [expr {[llength [dict get $row classes]] ? [join [dict get $row classes] ,] : "-"}] [llength [dict get $row ends]] \
    [expr {$worst eq "" ? "-" : [format %.4f $worst]}] [join [dict get $row ends] ,] \
    [join [dict get $row starts] ,]] \t]
}
close $stream

# write the report
set stream [open $out/hold_classes.rpt w]
puts $stream "hold_classes $design"
puts $stream "layout [flow_env FLOW_IN]"
puts $stream "extraction $spef_dir"
puts $stream "views $view_name $view_dir"
puts $stream "corner $corner"
puts $stream "global_routes $guided of $routed routed nets"
puts $stream [format "margin %.3f" $hold_margin]
puts $stream ""
puts $stream [format "%-6s %-18s %10s %10s" worst mode flow_ns class_ns]
foreach mode $modes {
  set least ""
  dict for {end slack} [dict get $end_slacks $mode] {
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  puts $stream [format "%-6s %-18s %10.3f %10.3f" worst $mode [dict get $worst_slacks $mode] $least]
}
puts $stream ""

# add the ends by class
puts $stream [format "%-5s %-15s %-18s %6s %9s %9s %9s %9s" ends class mode count worst median below_0 below_margin]
foreach class $classes {
  set members [lmap end [dict keys $end_rows] {expr {[dict get $end_rows $end class] eq $class ? $end : [continue]}}]
  foreach mode $modes {
    set slacks [lsort -real [lmap end $members {dict get $end_slacks $mode $end}]]
    set count [llength $slacks]
    if {$count == 0} {
      puts $stream [format "%-5s %-15s %-18s %6d %9s %9s %9s %9s" ends $class $mode 0 - - 0 0]
      continue
    }
    set below_zero [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
    set below_margin [llength [lmap slack $slacks {expr {$slack < $hold_margin ? $slack : [continue]}}]]
    puts $stream [format "%-5s %-15s %-18s %6d %+9.3f %+9.3f %9d %9d" ends $class $mode $count [lindex $slacks 0] \
      [lindex $slacks [expr {$count / 2}]] $below_zero $below_margin]
  }
}
puts $stream ""

# add the ends by start and end
set details [dict create]
dict for {end row} $end_rows {
  dict lappend details "[dict get $row class] [dict get $row detail]" [dict get $end_slacks extracted $end]
}
puts $stream [format "%-6s %-15s %-36s %6s %9s %9s" detail class kinds count worst below_margin]
foreach key [lsort [dict keys $details]] {
  set slacks [lsort -real [dict get $details $key]]
  set below_margin [llength [lmap slack $slacks {expr {$slack < $hold_margin ? $slack : [continue]}}]]
  puts $stream [format "%-6s %-15s %-36s %6d %+9.3f %9d" detail {*}$key [llength $slacks] [lindex $slacks 0] \
    $below_margin]
}
puts $stream ""

# add the cells by class
puts $stream [format "%-5s %-15s %6s %s" cells class count masters]
foreach class [concat $classes none] {
  set counts [dict create]
  set count 0
  dict for {name row} $cell_rows {
    if {[dict get $row class] eq $class} {
      dict incr counts [dict get $row master]
      incr count
    }
  }
  set text [join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] ", "]
  puts $stream [format "%-5s %-15s %6d %s" cells $class $count $text]
}
set text [join [lmap master [lsort [dict keys $masters]] {format "%s %d" $master [dict get $masters $master]}] ", "]
puts $stream [format "%-5s %-15s %6d %s" cells all [dict size $cell_rows] $text]
puts $stream [format "%-5s %-15s %6d" cells hold_end $end_cells]
puts $stream ""

# add the cells on paths of several classes
set mixes [dict create]
dict for {name row} $cell_rows {
  if {[llength [dict get $row classes]] > 1} {
    dict incr mixes [join [lsort [dict get $row classes]] +]
  }
}
puts $stream [format "%-5s %-40s %6s" mixed classes count]
foreach mix [lsort [dict keys $mixes]] {
  puts $stream [format "%-5s %-40s %6d" mixed $mix [dict get $mixes $mix]]
}
close $stream
flow_step "wrote $out/hold_classes.rpt, hold_ends.tsv and hold_cells.tsv"
