# The node-group SRAM at the west end, and the context register files moved east until the second one leaves only
# its pin channel to the east edge, so that few of the tracker's wires cross them.
source [file join [file dirname [info script]] node_group_west.tcl]
set macro_plan {
    node_group       fakeram7_256x32      1.5 MY
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    context_word0    fakeregfile_128x64  82.0 MY
    context_word1    fakeregfile_128x64  97.0 MY
}
