# Node-group SRAM east of the descriptor SRAMs, facing west to them and to the placement logic, so that the tracker's
# band from there to its context register files holds no macro.
set macro_plan {
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    node_group       fakeram7_256x32     44.0 R0
    context_word0    fakeregfile_128x64  77.0 MY
    context_word1    fakeregfile_128x64  90.0 MY
}
