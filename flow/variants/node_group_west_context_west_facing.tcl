# The node-group SRAM at the west end, and the context register files where they are, both facing west to the tracker.
source [file join [file dirname [info script]] node_group_west.tcl]
set macro_plan {
    node_group       fakeram7_256x32      1.5 MY
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    context_word0    fakeregfile_128x64  77.0 R0
    context_word1    fakeregfile_128x64  90.0 R0
}
