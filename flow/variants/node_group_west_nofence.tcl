# The node-group SRAM at the west end, and the first placement without the lane fences.
source [file join [file dirname [info script]] node_group_west.tcl]
set lane_bands {}
