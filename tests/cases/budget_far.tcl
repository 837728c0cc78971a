# Budget check case, far pixel registers

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/top/settings.tcl
source $root/flow/common/session.tcl
flow_open slow

# move the eastmost partition's pixel registers to the west edge
# They then drive u_strip3 across the whole band, as in the first placement that missed its budget.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_front_end\.pix_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit >= 36} {
    $inst setLocation [$core xMin] [[$inst getBBox] yMin]
    incr moved
  }
}
if {$moved == 0} {
  flow_fail "no pixel registers of u_strip3 found"
}
flow_step "moved $moved pixel registers to the west edge"
detailed_placement
flow_save budget_far
