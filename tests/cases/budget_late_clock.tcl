# Budget check case, late partition clock

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/top/settings.tcl
source $root/flow/common/session.tcl
flow_open slow

# put delay cells between the tree and u_strip3's clock pin
# The partition's registers then sample later than the top's launch registers expect, so every
# input of u_strip3 changes too early for the budget's 0.1 ns, while the other three are untouched.
set block [ord::get_db_block]
set strip [$block findInst u_strip3]
if {$strip eq "NULL"} {
  flow_fail "no instance u_strip3"
}
set pin [$strip findITerm $strip_clock_pin]
set source [$pin getNet]
if {$source eq "NULL"} {
  flow_fail "u_strip3/$strip_clock_pin has no net"
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set box [$strip getBBox]
set x [expr {[$box xMin] + 20000}]
set y [expr {[$box yMin] - 10000}]
set previous $source
for {set step 0} {$step < 3} {incr step} {
  set cell [odb::dbInst_create $block $master budget_case_delay_$step]
  set net [odb::dbNet_create $block budget_case_clock_$step]
  $net setSigType CLOCK
  [$cell findITerm A] connect $previous
  [$cell findITerm X] connect $net
  $cell setLocation [expr {$x + $step * 5000}] $y
  $cell setPlacementStatus PLACED
  set previous $net
}
$pin disconnect
$pin connect $previous
# The final layout is filled, so the cells stay where they were put, on top of the fill. The
# check estimates wires from the placement, for which overlaps don't matter.
flow_step "u_strip3/$strip_clock_pin now hangs on three delay cells after [$source getName]"
flow_save budget_late_clock
