# Node-group SRAM at the west end of each row, facing east to the descriptor SRAMs and the placement logic that forms
# its address, so that no macro stands between a tracker and its context register files. The request and completion
# pins of each lane keep clear of the SRAM's height on the west edge.
set macro_plan {
    node_group       fakeram7_256x32      1.5 MY
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    context_word0    fakeregfile_128x64  77.0 MY
    context_word1    fakeregfile_128x64  90.0 MY
}
set west_pins {
    {req0_* cpl0_*} 0.24 0.44
    {clk rst_n test_clk test_rst_n test_mode scan_en scan_in* scan_out* test_phase*} 0.44 0.56
    {req1_* cpl1_*} 0.56 0.76
}
