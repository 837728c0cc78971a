# gatesyn synthesis script

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

proc env_required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "synth: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

set top [env_required DESIGN_TOP]
set out [env_required SYNTH_OUT]
set sdc [env_required SYNTH_SDC]
file mkdir $out
puts "synth: $top into $out"

# libraries, macros last
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
foreach lib [env_required SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEF] {
  read_lef $lef
}
set dont_use [env_list SYNTH_DONT_USE]
if {$dont_use ne ""} {
  set_dont_use $dont_use
}

# sources
set rtl_options [list -top $top]
foreach dir [env_list SYNTH_INCLUDE] {
  lappend rtl_options -include $dir
}
foreach define [env_list SYNTH_DEFINES] {
  lappend rtl_options -define $define
}
foreach module [env_list SYNTH_BLACKBOX] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[env_required SYNTH_FILES]

# register policy
# Registers stay one to one with the RTL so that the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# kept cells
# Instantiated clock gates stay even where their enable is constant.
set kept {}
foreach cell [env_list SYNTH_KEEP_CELLS] {
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $cell"] {
    lappend kept $instance
  }
}
if {[llength $kept] > 0} {
  set_dont_touch $kept
}
puts "synth: [llength $kept] kept cells"

# build
set sdc_options {}
foreach dir [env_list SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $sdc
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_results
puts "synth: wrote $out/$top.v"
