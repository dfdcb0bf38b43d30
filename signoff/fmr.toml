include = ["signoff/fmr.limits.toml", "signoff/fmr.sources.toml"]
design = "design.json"
patience = 3

# The workload whose activity gives power: the triple-write run, or another bench run for a light-load figure
# (signoff run ... -D workload=read_throughput).
[vars]
workload = "write_workload"

[files]
synth = "build/fmr/synth.v"
def = "build/fmr/final/final.def"
gds = "build/fmr/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fmr_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow after the first global placement"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the two-flop reset synchronizer, which also synchronizes assertion"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the synchronizer, so that the tester drives the reset in step with test_clk"

# POWER
# Liberty gives each macro 2.69 mW of clock energy and 0.13 mW of leakage at 1 GHz. The 32x46 and
# the 128x64 reach the planned 2 mW and 4 mW with that, so only the 256x32 gets the difference to 4 mW.
[power]
mode = "func"
workload = "test=$workload"
macro_mw = { fakeram7_256x32 = 1.2 }

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches at the chain crossings from a later scan group to an earlier one; transparent on the upstream group's clock, used only in shift"

[[allow]]
what = "constant_output"
names = [
    "cpl1_tdata[16]", "cpl1_tdata[17]", "cpl1_tdata[18]", "cpl1_tdata[19]", "cpl1_tdata[20]", "cpl1_tdata[21]", "cpl1_tdata[22]", "cpl1_tdata[23]", "cpl1_tdata[24]", "cpl1_tdata[25]", "cpl1_tdata[26]", "cpl1_tdata[27]", "cpl1_tdata[28]", "cpl1_tdata[29]", "cpl1_tdata[30]", "cpl1_tdata[31]", "cpl1_tdata[32]", "cpl1_tdata[33]", "cpl1_tdata[34]", "cpl1_tdata[35]", "cpl1_tdata[36]", "cpl1_tdata[37]", "cpl1_tdata[38]", "cpl1_tdata[39]", "cpl1_tdata[40]", "cpl1_tdata[41]", "cpl1_tdata[42]", "cpl1_tdata[43]", "cpl1_tdata[44]", "cpl1_tdata[45]", "cpl1_tdata[46]", "cpl1_tdata[47]", "cpl1_tdata[48]", "cpl1_tdata[49]", "cpl1_tdata[50]", "cpl1_tdata[51]", "cpl1_tdata[52]", "cpl1_tdata[53]", "cpl1_tdata[54]", "cpl1_tdata[55]", "cpl1_tdata[56]", "cpl1_tdata[57]", "cpl1_tdata[58]", "cpl1_tdata[59]", "cpl1_tdata[60]", "cpl1_tdata[61]", "cpl1_tdata[62]", "cpl1_tdata[63]",
]
reason = "lane 1 serves no configuration read, so its completions never carry read-back data (bits 63:16)"

[[allow]]
what = "constant_output"
names = [
    "egr0_tdata[0]", "egr0_tdata[1]",
    "egr0_tdata[63]", "egr0_tdata[64]", "egr0_tdata[65]",
    "egr0_tdata[102]", "egr0_tdata[103]", "egr0_tdata[104]", "egr0_tdata[105]", "egr0_tdata[106]", "egr0_tdata[107]", "egr0_tdata[108]", "egr0_tdata[109]", "egr0_tdata[110]", "egr0_tdata[111]", "egr0_tdata[112]", "egr0_tdata[113]", "egr0_tdata[114]", "egr0_tdata[115]", "egr0_tdata[116]", "egr0_tdata[117]", "egr0_tdata[118]", "egr0_tdata[119]", "egr0_tdata[120]", "egr0_tdata[121]", "egr0_tdata[122]", "egr0_tdata[123]", "egr0_tdata[124]", "egr0_tdata[125]", "egr0_tdata[126]", "egr0_tdata[127]",
    "egr1_tdata[0]", "egr1_tdata[1]",
    "egr1_tdata[63]", "egr1_tdata[64]", "egr1_tdata[65]",
    "egr1_tdata[102]", "egr1_tdata[103]", "egr1_tdata[104]", "egr1_tdata[105]", "egr1_tdata[106]", "egr1_tdata[107]", "egr1_tdata[108]", "egr1_tdata[109]", "egr1_tdata[110]", "egr1_tdata[111]", "egr1_tdata[112]", "egr1_tdata[113]", "egr1_tdata[114]", "egr1_tdata[115]", "egr1_tdata[116]", "egr1_tdata[117]", "egr1_tdata[118]", "egr1_tdata[119]", "egr1_tdata[120]", "egr1_tdata[121]", "egr1_tdata[122]", "egr1_tdata[123]", "egr1_tdata[124]", "egr1_tdata[125]", "egr1_tdata[126]", "egr1_tdata[127]",
    "egr2_tdata[0]", "egr2_tdata[1]",
    "egr2_tdata[63]", "egr2_tdata[64]", "egr2_tdata[65]",
    "egr2_tdata[102]", "egr2_tdata[103]", "egr2_tdata[104]", "egr2_tdata[105]", "egr2_tdata[106]", "egr2_tdata[107]", "egr2_tdata[108]", "egr2_tdata[109]", "egr2_tdata[110]", "egr2_tdata[111]", "egr2_tdata[112]", "egr2_tdata[113]", "egr2_tdata[114]", "egr2_tdata[115]", "egr2_tdata[116]", "egr2_tdata[117]", "egr2_tdata[118]", "egr2_tdata[119]", "egr2_tdata[120]", "egr2_tdata[121]", "egr2_tdata[122]", "egr2_tdata[123]", "egr2_tdata[124]", "egr2_tdata[125]", "egr2_tdata[126]", "egr2_tdata[127]",
    "egr3_tdata[0]", "egr3_tdata[1]",
    "egr3_tdata[63]", "egr3_tdata[64]", "egr3_tdata[65]",
    "egr3_tdata[102]", "egr3_tdata[103]", "egr3_tdata[104]", "egr3_tdata[105]", "egr3_tdata[106]", "egr3_tdata[107]", "egr3_tdata[108]", "egr3_tdata[109]", "egr3_tdata[110]", "egr3_tdata[111]", "egr3_tdata[112]", "egr3_tdata[113]", "egr3_tdata[114]", "egr3_tdata[115]", "egr3_tdata[116]", "egr3_tdata[117]", "egr3_tdata[118]", "egr3_tdata[119]", "egr3_tdata[120]", "egr3_tdata[121]", "egr3_tdata[122]", "egr3_tdata[123]", "egr3_tdata[124]", "egr3_tdata[125]", "egr3_tdata[126]", "egr3_tdata[127]",
]
reason = "each egress stream carries only the nodes whose two low bits equal its number, so descriptor bits 1:0 are fixed per stream; opcode bits 65:63 are zero because only reads and writes leave the block; bits 127:102 are zero by format"

[[allow]]
what = "unread_input"
names = [
    "req0_tdata[92]", "req0_tdata[93]", "req0_tdata[94]", "req0_tdata[95]", "req0_tdata[96]", "req0_tdata[97]", "req0_tdata[98]", "req0_tdata[99]", "req0_tdata[100]", "req0_tdata[101]", "req0_tdata[102]", "req0_tdata[103]", "req0_tdata[104]", "req0_tdata[105]", "req0_tdata[106]", "req0_tdata[107]", "req0_tdata[108]", "req0_tdata[109]", "req0_tdata[110]", "req0_tdata[111]", "req0_tdata[112]", "req0_tdata[113]", "req0_tdata[114]", "req0_tdata[115]", "req0_tdata[116]", "req0_tdata[117]", "req0_tdata[118]", "req0_tdata[119]", "req0_tdata[120]", "req0_tdata[121]", "req0_tdata[122]", "req0_tdata[123]", "req0_tdata[124]", "req0_tdata[125]", "req0_tdata[126]", "req0_tdata[127]",
    "req1_tdata[92]", "req1_tdata[93]", "req1_tdata[94]", "req1_tdata[95]", "req1_tdata[96]", "req1_tdata[97]", "req1_tdata[98]", "req1_tdata[99]", "req1_tdata[100]", "req1_tdata[101]", "req1_tdata[102]", "req1_tdata[103]", "req1_tdata[104]", "req1_tdata[105]", "req1_tdata[106]", "req1_tdata[107]", "req1_tdata[108]", "req1_tdata[109]", "req1_tdata[110]", "req1_tdata[111]", "req1_tdata[112]", "req1_tdata[113]", "req1_tdata[114]", "req1_tdata[115]", "req1_tdata[116]", "req1_tdata[117]", "req1_tdata[118]", "req1_tdata[119]", "req1_tdata[120]", "req1_tdata[121]", "req1_tdata[122]", "req1_tdata[123]", "req1_tdata[124]", "req1_tdata[125]", "req1_tdata[126]", "req1_tdata[127]",
    "ack0_tdata[24]", "ack0_tdata[25]", "ack0_tdata[26]", "ack0_tdata[27]", "ack0_tdata[28]", "ack0_tdata[29]", "ack0_tdata[30]", "ack0_tdata[31]", "ack0_tdata[32]", "ack0_tdata[33]", "ack0_tdata[34]", "ack0_tdata[35]", "ack0_tdata[36]", "ack0_tdata[37]", "ack0_tdata[38]", "ack0_tdata[39]", "ack0_tdata[40]", "ack0_tdata[41]", "ack0_tdata[42]", "ack0_tdata[43]", "ack0_tdata[44]", "ack0_tdata[45]", "ack0_tdata[46]", "ack0_tdata[47]", "ack0_tdata[48]", "ack0_tdata[49]", "ack0_tdata[50]", "ack0_tdata[51]", "ack0_tdata[52]", "ack0_tdata[53]", "ack0_tdata[54]", "ack0_tdata[55]", "ack0_tdata[56]", "ack0_tdata[57]", "ack0_tdata[58]", "ack0_tdata[59]", "ack0_tdata[60]", "ack0_tdata[61]", "ack0_tdata[62]", "ack0_tdata[63]",
    "ack1_tdata[24]", "ack1_tdata[25]", "ack1_tdata[26]", "ack1_tdata[27]", "ack1_tdata[28]", "ack1_tdata[29]", "ack1_tdata[30]", "ack1_tdata[31]", "ack1_tdata[32]", "ack1_tdata[33]", "ack1_tdata[34]", "ack1_tdata[35]", "ack1_tdata[36]", "ack1_tdata[37]", "ack1_tdata[38]", "ack1_tdata[39]", "ack1_tdata[40]", "ack1_tdata[41]", "ack1_tdata[42]", "ack1_tdata[43]", "ack1_tdata[44]", "ack1_tdata[45]", "ack1_tdata[46]", "ack1_tdata[47]", "ack1_tdata[48]", "ack1_tdata[49]", "ack1_tdata[50]", "ack1_tdata[51]", "ack1_tdata[52]", "ack1_tdata[53]", "ack1_tdata[54]", "ack1_tdata[55]", "ack1_tdata[56]", "ack1_tdata[57]", "ack1_tdata[58]", "ack1_tdata[59]", "ack1_tdata[60]", "ack1_tdata[61]", "ack1_tdata[62]", "ack1_tdata[63]",
    "ack2_tdata[24]", "ack2_tdata[25]", "ack2_tdata[26]", "ack2_tdata[27]", "ack2_tdata[28]", "ack2_tdata[29]", "ack2_tdata[30]", "ack2_tdata[31]", "ack2_tdata[32]", "ack2_tdata[33]", "ack2_tdata[34]", "ack2_tdata[35]", "ack2_tdata[36]", "ack2_tdata[37]", "ack2_tdata[38]", "ack2_tdata[39]", "ack2_tdata[40]", "ack2_tdata[41]", "ack2_tdata[42]", "ack2_tdata[43]", "ack2_tdata[44]", "ack2_tdata[45]", "ack2_tdata[46]", "ack2_tdata[47]", "ack2_tdata[48]", "ack2_tdata[49]", "ack2_tdata[50]", "ack2_tdata[51]", "ack2_tdata[52]", "ack2_tdata[53]", "ack2_tdata[54]", "ack2_tdata[55]", "ack2_tdata[56]", "ack2_tdata[57]", "ack2_tdata[58]", "ack2_tdata[59]", "ack2_tdata[60]", "ack2_tdata[61]", "ack2_tdata[62]", "ack2_tdata[63]",
    "ack3_tdata[24]", "ack3_tdata[25]", "ack3_tdata[26]", "ack3_tdata[27]", "ack3_tdata[28]", "ack3_tdata[29]", "ack3_tdata[30]", "ack3_tdata[31]", "ack3_tdata[32]", "ack3_tdata[33]", "ack3_tdata[34]", "ack3_tdata[35]", "ack3_tdata[36]", "ack3_tdata[37]", "ack3_tdata[38]", "ack3_tdata[39]", "ack3_tdata[40]", "ack3_tdata[41]", "ack3_tdata[42]", "ack3_tdata[43]", "ack3_tdata[44]", "ack3_tdata[45]", "ack3_tdata[46]", "ack3_tdata[47]", "ack3_tdata[48]", "ack3_tdata[49]", "ack3_tdata[50]", "ack3_tdata[51]", "ack3_tdata[52]", "ack3_tdata[53]", "ack3_tdata[54]", "ack3_tdata[55]", "ack3_tdata[56]", "ack3_tdata[57]", "ack3_tdata[58]", "ack3_tdata[59]", "ack3_tdata[60]", "ack3_tdata[61]", "ack3_tdata[62]", "ack3_tdata[63]",
]
reason = "request bits 127:92 and ack bits 63:24 are outside the formats, which the interface specification says are ignored"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/fmr.lef"
built = "build/fmr/handoff/fmr.lef"

[[rebuilt]]
committed = "views/fmr_*.lib"
built = "build/fmr/handoff/fmr_*.lib"

[[rebuilt]]
committed = "views/fmr_*.sdc"
built = "build/fmr/handoff/fmr_*.sdc"

[[rebuilt]]
committed = "views/fmr_chains.txt"
built = "build/fmr/handoff/fmr_chains.txt"

[[rebuilt]]
committed = "views/fmr_groups.txt"
built = "build/fmr/handoff/fmr_groups.txt"
