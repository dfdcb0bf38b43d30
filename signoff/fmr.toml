include = ["signoff/fmr.limits.toml", "signoff/fmr.sources.toml"]
design = "design.json"
patience = 3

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

[[crossing]]
scheme = "other"
from = ["req*_tvalid", "req*_tdata", "cpl*_tready", "egr*_tready", "ack*_tvalid", "ack*_tdata"]
modes = ["shift"]
reason = "the tester holds the functional inputs still while the chains shift, and every flop takes its scan input"

# POWER
# Liberty gives each macro 2.69 mW of clock energy and 0.13 mW of leakage at 1 GHz. The 32x46 and
# the 128x64 reach the planned 2 mW and 4 mW with that, so only the 256x32 gets the difference to 4 mW.
[power]
mode = "func"
workload = "test=write_workload"
macro_mw = { fakeram7_256x32 = 1.2 }

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches at the chain crossings from a later scan group to an earlier one; transparent on the upstream group's clock, used only in shift"
