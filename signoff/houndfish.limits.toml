kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 0.925926
uncertainty_ns = [0.008, 0.027778]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 1.851852
uncertainty_ns = [0.008, 0.055556]

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 1.017253
uncertainty_ns = [0.008, 0.030518]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "ls_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_link_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_max_hop_data_cycles"
max = 4

[[goal]]
figure = "bench_max_hop_reserve_cycles"
max = 4

[[goal]]
figure = "bench_min_sample_bus_cycles"
min = 1

[[goal]]
figure = "bench_max_sample_bus_cycles"
max = 1

# outline frozen at RTL freeze: die at 46% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 33150
max = 33215
