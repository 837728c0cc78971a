# Fill joined to ground

# A bound on the fill's load: the extraction reads no fill, so each fill shape becomes a
# shape of the ground net, which it reads as a grounded neighbour. The copy is for extraction
# and timing only and is never streamed.
proc ground_fail {text} {
  puts "fill ground: FAIL $text"
  exit 1
}

foreach name {FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS FLOW_DEF FLOW_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    ground_fail "$name is not set"
  }
}
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  ground_fail "[$block getName] has no net VSS"
}

# move every fill shape onto the ground net
set wire [odb::dbSWire_create $ground ROUTED]
set moved [dict create]
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set rect [$fill getRect]
  odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  dict incr moved [$layer getName]
  odb::dbFill_destroy $fill
}
if {[dict size $moved] == 0} {
  ground_fail "$::env(FLOW_DEF) holds no fill"
}
dict for {layer count} $moved {
  puts "fill ground: $layer $count shapes on VSS"
}
if {[llength [$block getFills]] > 0} {
  ground_fail "[llength [$block getFills]] fill shapes left"
}

# write the copy
file mkdir [file dirname $::env(FLOW_OUT)]
write_def $::env(FLOW_OUT)
puts "fill ground: wrote $::env(FLOW_OUT)"
