# Routing rules of the clock nets and the nets that crosstalk reads

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
set report [flow_env FLOW_REPORT]
set clock_port [flow_env CHECK_CLOCK_PORT]
set scan_port [flow_env CHECK_SCAN_PORT]
file mkdir [file dirname $report]

# read the layout
read_lef [flow_env FLOW_TECH_LEF]
read_lef [flow_env FLOW_CELL_LEF]
foreach lef [flow_env FLOW_MACRO_LEFS] {
  read_lef $lef
}
read_def [flow_env FLOW_DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set stream [open $report w]

# the rules and the layers' own width and spacing
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
      continue
    }
    puts $stream [format "rule %s %s width_um %.3f spacing_um %.3f default_width_um %.3f default_spacing_um %.3f" \
      [$rule getName] [$layer getName] [expr {double([$layer_rule getWidth]) / $units}] \
      [expr {double([$layer_rule getSpacing]) / $units}] [expr {double([$layer getWidth]) / $units}] \
      [expr {double([$layer getSpacing]) / $units}]]
  }
}

# the net on a port, and the sinks of a net
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    flow_fail "no port $name"
  }
  return [$term getNet]
}
proc inputs_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return none
}

# walk the clock tree by levels through buffers, inverters and clock gates
set level 0
set front [list [port_net $clock_port]]
set seen [dict create]
set lines {}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $level
    set sinks 0
    foreach iterm [inputs_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)} $master]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      } else {
        incr sinks
      }
    }
    puts $stream [format "clock_net %d %s %s sinks %d driver %s" $level [$net getName] [rule_name $net] \
      $sinks [driver_of $net]]
  }
  set front $next
  incr level
}

# count the clock nets that the walk did not reach
set missed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $seen [$net getName]]} {
    puts $stream [format "clock_net other %s %s sinks 0 driver %s" [$net getName] [rule_name $net] \
      [driver_of $net]]
    incr missed
  }
}

# walk back from the reset pins through buffers and inverters
set reset_nets [dict create]
proc reset_walk {net} {
  if {$net eq "NULL" || [dict exists $::reset_nets [$net getName]]} {
    return
  }
  dict set ::reset_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            reset_walk [$input getNet]
          }
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    reset_walk [$iterm getNet]
  }
}

# walk forward from the scan enable through buffers and inverters
set scan_nets [dict create]
set front [list [port_net $scan_port]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {$net eq "NULL" || [dict exists $scan_nets [$net getName]]} {
      continue
    }
    dict set scan_nets [$net getName] $net
    foreach iterm [inputs_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        lappend next [output_net $inst]
      }
    }
  }
  set front $next
}

# nets at the SRAMs' clock, enable and address pins
set sram_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$pin eq "A_CLK"} {
      dict set sram_nets [$net getName] sram_clock
    } elseif {$pin in {A_MEN A_WEN A_REN}} {
      dict set sram_nets [$net getName] sram_enable
    } elseif {[string match {A_ADDR*} $pin]} {
      dict set sram_nets [$net getName] sram_address
    }
  }
}

# list every net with its class, rule and driver
dict for {name level} $seen {
  set net [$block findNet $name]
  puts $stream [format "net clock %s %s driver %s" $name [rule_name $net] [driver_of $net]]
}
foreach {kind nets} [list reset $reset_nets scan_enable $scan_nets] {
  dict for {name net} $nets {
    puts $stream [format "net %s %s %s driver %s" $kind $name [rule_name $net] [driver_of $net]]
  }
}
dict for {name kind} $sram_nets {
  set net [$block findNet $name]
  puts $stream [format "net %s %s %s driver %s" $kind $name [rule_name $net] [driver_of $net]]
}
close $stream
puts "check clock_rules [dict size $seen] clock nets in $level levels, $missed others, [dict size $reset_nets] reset, [dict size $scan_nets] scan enable, [dict size $sram_nets] SRAM nets"
