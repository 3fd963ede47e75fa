# Lahr-ORB 1.2 GHz grade sign-off limits, from the specification's targets.
# The same block in the same outline, with clk at 833 ps and the port
# budgets of the core clock as shares of its period.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

# 2.5 mW per macro at 1.0625 GHz, scaled to 1.2 GHz
[power]
macro_mw = { fakeregfile_128x64 = 2.85, fakeregfile_64x64 = 2.85, fakeregfile_32x46 = 2.85 }

# Clocks. Scan shift drives every clock port at 100 MHz.
[[timing.clock]]
name = ["clk", "apb_clk", "tdr_tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tdr_tck"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, against the mean clock arrival at the registers. The mesh
# and link budgets are the released grade's shares of the period (376 and
# 423 ps of 941 ps), 333 and 375 ps at 833 ps.
[[timing.port]]
name = ["mesh_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["link_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tdr_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and memory test
[[goal]]
figure = "bench_slots_per_cycle"
min = 0.95

[[goal]]
figure = "bench_bist_cycles"
max = 40000

# The released outline (core 286.20 x 71.55 um, die 288.36 x 73.71 um)
[[goal]]
figure = "die_area_um2"
min = 21254.0
max = 21256.0

[[goal]]
figure = "die_width_um"
min = 288.35
max = 288.37

[[goal]]
figure = "die_height_um"
min = 73.70
max = 73.72

