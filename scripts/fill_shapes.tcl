# Fill shapes of a layout

proc fill_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# layers that a master draws on, from its pins and obstructions
proc fill_master_layers {master} {
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

# remove fill over macros and partitions
# The fill tool keeps its spacing from each obstruction that a view gives, and the SRAM views
# leave gaps between them where the macro's own metal may lie. Fill therefore stays off the
# whole outline of every block on each layer that the block draws on.
proc fill_clear_blocks {} {
  set block [ord::get_db_block]
  set outlines {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach layer [fill_master_layers $master] {
      dict lappend outlines $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set removed 0
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $outlines $layer]} {
      continue
    }
    set rect [$fill getRect]
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    foreach outline [dict get $outlines $layer] {
      lassign $outline bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  return $removed
}

# remove fill nearer the die's edge than each layer's margin
proc fill_clear_edges {edges} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set removed 0
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $edges $layer]} {
      continue
    }
    set margin [expr {round([dict get $edges $layer] * $dbu)}]
    set rect [$fill getRect]
    if {[$rect xMin] - [$die xMin] < $margin || [$rect yMin] - [$die yMin] < $margin ||
        [$die xMax] - [$rect xMax] < $margin || [$die yMax] - [$rect yMax] < $margin} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  return $removed
}

# fill shapes and area of each layer, failing on fill outside the level's layers
proc fill_report {file layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_area [expr {[fill_um [$die dx]] * [fill_um [$die dy]]}]
  set counts [dict create]
  set areas [dict create]
  foreach layer $layers {
    dict set counts $layer 0
    dict set areas $layer 0.0
  }

  # sum the shapes
  set strays 0
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $counts $layer]} {
      incr strays
      continue
    }
    set rect [$fill getRect]
    dict incr counts $layer
    dict set areas $layer [expr {[dict get $areas $layer] + [fill_um [$rect dx]] * [fill_um [$rect dy]]}]
  }

  # write one line a layer
  set stream [open $file w]
  puts $stream [format "die %.1f um2" $die_area]
  set total 0
  foreach layer $layers {
    set count [dict get $counts $layer]
    set area [dict get $areas $layer]
    incr total $count
    set line [format "fill %-10s %8d shapes %12.1f um2 %6.2f%%" $layer $count $area [expr {100.0 * $area / $die_area}]]
    puts $stream $line
    flow_step $line
  }
  puts $stream "strays $strays"
  close $stream

  if {$strays > 0} {
    flow_fail "$strays fill shapes lie on layers outside $layers"
  }
  if {$total == 0} {
    flow_fail "no fill was placed"
  }
  return $total
}

# fill a routed layout within its die and save it
# Fill is floating, so no net or grid changes.
proc fill_layout {} {
  set_thread_count $::threads
  read_lef [flow_env FLOW_TECH_LEF]
  read_lef [flow_env FLOW_CELL_LEF]
  foreach lef [flow_env FLOW_MACRO_LEFS] {
    read_lef $lef
  }
  read_db [flow_env FLOW_IN]
  set out [flow_env FLOW_OUT]
  file mkdir $out

  # fill the die
  set die [[ord::get_db_block] getDieArea]
  density_fill -rules [flow_env FLOW_FILL_RULES] \
    -area [list [fill_um [$die xMin]] [fill_um [$die yMin]] [fill_um [$die xMax]] [fill_um [$die yMax]]]
  flow_step "removed [fill_clear_blocks] fill shapes over macros and partitions"
  source [flow_env FLOW_FILL_EDGES]
  flow_step "removed [fill_clear_edges $fill_edges] fill shapes near the die's edge"

  # report and save
  fill_report $out/fill.rpt [flow_env FLOW_FILL_LAYERS]
  flow_save fill
}
