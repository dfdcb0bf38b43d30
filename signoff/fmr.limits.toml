kind = "block"
kit = "asap7"
cells = 100000                  # planned cells, corrected after trial synthesis; sign-off allows 1.5 times

[limits]
ir_drop_pct = 2.4               # 3% per rail at 1.25 times the functional load

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[[corner]]
name = "SS"                     # 0.63 V, 100 C: setup
[[corner]]
name = "TT"
[[corner]]
name = "FF"                     # hold

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["shift_clk_*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["capture_clk_*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cpl*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ack*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# PORTS, TEST AND OTHERS
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

[[goal]]
figure = "bench_write_copies_per_cycle"
min = 4.0

[[goal]]
figure = "bench_first_copy_latency_cycles"
max = 12

[[goal]]
figure = "bench_completion_latency_cycles"
max = 6

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 31961                     # 52% utilization of the frozen netlist, 150.984 x 211.680 um

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.39
max = 1.41
