kind = "block"
kit = "asap7"

# the 3% of static drop is shared: 2.6% to the tile, 0.4% to the column
[limits]
ir_drop_pct = 0.4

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

# figures of the column's bench, each between outer ports of the column: the
# two hops from t0_s_data_in to t1_n_data_out (and back from t1_n_data_in to
# t0_s_data_out) with empty lane buffers, the same for a reserve packet, the
# bits per cycle delivered at t1_n_data_out with all four lanes streaming
# across the seam, and the sample bus from t1_sb_data_in to t0_sb_data_out
[[goal]]
figure = "bench_column_link_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_column_max_data_cycles"
max = 8

[[goal]]
figure = "bench_column_max_reserve_cycles"
max = 8

[[goal]]
figure = "bench_column_min_sample_bus_cycles"
min = 2

[[goal]]
figure = "bench_column_max_sample_bus_cycles"
max = 2

# two tiles of 197.325 x 168.326 um abutted north to south, no gap
[[goal]]
figure = "die_area_um2"
min = 66425
max = 66435
