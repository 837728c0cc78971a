# Standalone constraints of the top

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/session.tcl
source $root/scripts/port_numbers.tcl
set corner [flow_env HANDOFF_CORNER]
set mode [flow_env HANDOFF_MODE]
set target [flow_env HANDOFF_SDC]
set raw [flow_env HANDOFF_RAW]
file mkdir [file dirname $target] [file dirname $raw]

# read the signed-off layout at one corner
foreach lib [flow_env FLOW_LIBS_[string toupper $corner]] {
  read_liberty $lib
}
read_db [flow_env HANDOFF_ODB]
read_spef [flow_env HANDOFF_SPEF]
flow_step "layout [flow_env HANDOFF_ODB], parasitics [flow_env HANDOFF_SPEF]"

# read the constraints against the built tree and write them as the timer holds them
flow_read_built_constraints
write_sdc -digits 6 $raw

# turn each delay against a reference pin into a number from the clock port
lassign [port_numbers $raw] body arrivals converted
port_numbers_write $target [list "rpo_top constraints, $mode mode, $corner corner" \
  "Written by scripts/handoff_sdc.tcl from [flow_env FLOW_SDC] on the signed-off layout and" \
  "its $corner parasitics. Port delays count from the clock edge at the clk port. The project's" \
  "constraints set them against the mean clock arrival at the registers, through a reference pin."] $body $arrivals
flow_step "wrote $target, $converted port delays turned into numbers"
