# Gate change in a register's cone

proc fail {text} {
  puts "cone gate: FAIL $text"
  exit 1
}

foreach name {PICK_NETLIST PICK_MODULE PICK_REGISTER PICK_LIBS PICK_OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "give $name"
  }
}
set register $env(PICK_REGISTER)

# read the netlist
foreach lib $env(PICK_LIBS) {
  read_liberty $lib
}
read_verilog $env(PICK_NETLIST)
link_design $env(PICK_MODULE)

# find the register by its RTL name
# Synthesis keeps the RTL name and appends the flop kind after a dollar sign.
set matches {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {$name eq $register || [string first "$register\$" $name] == 0} {
    lappend matches $cell
  }
}
if {[llength $matches] != 1} {
  fail "[llength $matches] cells of $env(PICK_NETLIST) are named $register, expected 1"
}
set flop [lindex $matches 0]
set data [get_pins -quiet -of_objects $flop -filter "lib_pin_name == D"]
if {[llength $data] != 1} {
  fail "[get_full_name $flop] ([get_property $flop ref_name]) has no D pin"
}
puts "cone gate: register [get_full_name $flop] ([get_property $flop ref_name])"

# take the gate nearest the D pin that has a twin with the same pins
# A NAND becomes a NOR and an AND an OR, or the reverse.
set twins {nand2 nor2 nor2 nand2 and2 or2 or2 and2}
set chosen ""
for {set level 1} {$level <= 32 && $chosen eq ""} {incr level} {
  set candidates {}
  foreach cell [get_fanin -to $data -flat -only_cells -levels $level] {
    if {[regexp {^(sg13g2_)(nand2|nor2|and2|or2)(_[0-9]+)$} [get_property $cell ref_name] -> prefix kind drive]} {
      set twin $prefix[dict get $twins $kind]$drive
      if {[get_lib_cells -quiet */$twin] ne ""} {
        lappend candidates [list [lsearch {nand2 nor2 and2 or2} $kind] [get_full_name $cell] [get_property $cell ref_name] $twin]
      }
    }
  }
  if {[llength $candidates] > 0} {
    set chosen [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0]
  }
}
if {$chosen eq ""} {
  fail "no 2-input NAND, NOR, AND or OR lies within 32 levels before [get_full_name $data]"
}
lassign $chosen rank instance kind twin
puts "cone gate: $kind $instance at level [expr {$level - 1}] of the D pin's fan-in, becomes $twin"

# change that instance in the netlist text
set stream [open $env(PICK_NETLIST) r]
set text [read $stream]
close $stream
set token [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $instance] ? $instance : "\\$instance"}]
set count 0
set changed {}
foreach line [split $text "\n"] {
  set body [string trimleft $line]
  set rest [string range $body [string length "$kind $token"] end]
  if {[string first "$kind $token" $body] == 0 && [regexp {^[ (]} $rest]} {
    set line "[string range $line 0 end-[string length $body]]$twin $token$rest"
    incr count
  }
  lappend changed $line
}
if {$count != 1} {
  fail "found $count instances $instance of $kind in the netlist text, expected 1"
}
set text [join $changed "\n"]
set stream [open $env(PICK_OUT) w]
puts -nonewline $stream $text
close $stream
puts "cone gate: wrote $env(PICK_OUT)"
