# Macro rows of release 1.1, for comparison: descriptor SRAMs, node-group SRAM, context register files, west to east.
set macro_plan {
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    node_group       fakeram7_256x32     64.0 R0
    context_word0    fakeregfile_128x64  77.0 MY
    context_word1    fakeregfile_128x64  90.0 MY
}
