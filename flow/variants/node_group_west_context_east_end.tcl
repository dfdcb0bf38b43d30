# The node-group SRAM at the west end, and the context register files at the east end facing west to the tracker, so
# that the tracker's band holds no macro. The egress and acknowledgment pins keep clear of the register files' height
# on the east edge.
source [file join [file dirname [info script]] node_group_west.tcl]
set macro_plan {
    node_group       fakeram7_256x32      1.5 MY
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    context_word0    fakeregfile_128x64  88.7 R0
    context_word1    fakeregfile_128x64 103.6 R0
}
set east_pins {
    {egr0_* ack0_*} 0.18 0.34
    {egr1_* ack1_*} 0.34 0.50
    {egr2_* ack2_*} 0.50 0.66
    {egr3_* ack3_*} 0.66 0.82
}
