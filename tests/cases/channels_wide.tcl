# Channel check case, one channel too wide

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/top/settings.tcl
source $root/flow/common/session.tcl
flow_open slow

# move the eastmost partition 30 um east
# The channel next to it then exceeds the limit by the move less the margin that it had.
set inst [[ord::get_db_block] findInst u_strip3]
if {$inst eq "NULL"} {
  flow_fail "no instance u_strip3"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 30 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
flow_save channels_wide
