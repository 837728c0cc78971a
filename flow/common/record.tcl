# run record row

proc read_figures {file} {
  set figures [dict create]
  if {![file exists $file]} {
    return $figures
  }
  set stream [open $file r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $stream
  return $figures
}

proc figure {figures key} {
  if {[dict exists $figures $key]} {
    return [dict get $figures $key]
  }
  return "not run"
}

lassign $argv run level folder stage csv commit
set timing [read_figures $folder/$stage/timing.rpt]
set routes [read_figures $folder/$stage/routes.rpt]
if {![dict exists $routes overflow]} {
  set routes [read_figures $folder/groute/routes.rpt]
}
set wires [read_figures $folder/$stage/route.rpt]
set area [read_figures $folder/$stage/floorplan.rpt]
if {![dict exists $area cells]} {
  set area [read_figures $folder/detail_place/floorplan.rpt]
}
if {[dict size $timing] == 0} {
  puts stderr "record: no timing report in $folder/$stage"
  exit 1
}

# one row, with the header if the file is new
set header "run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct"
set fresh [expr {![file exists $csv]}]
set stream [open $csv a]
if {$fresh} {
  puts $stream $header
}
set row [list $run [clock format [clock seconds] -format %Y-%m-%d -gmt 1] $commit $level $stage \
  [figure $timing setup_wns_ns] [figure $timing setup_tns_ns] [figure $timing hold_wns_ns] \
  [figure $routes overflow] [figure $wires drc] [figure $area cell_area_um2] [figure $area cells] [figure $area utilization_pct]]
puts $stream [join $row ,]
close $stream
puts "record: [join $row ,]"
