# The node-group SRAM at the west end, the context register files facing west, and a soft blockage of 6.0 um in front
# of their pins.
source [file join [file dirname [info script]] node_group_west_context_west_facing.tcl]
set macro_pin_clearance {fakeregfile_128x64 6.0}
