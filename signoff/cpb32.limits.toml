# MarlowReach-CPB: the specification's limits for the derivative cpb32, the same block at 32 programs

kind = "block"
kit = "asap7"

# Planned 110,000 synthesized cells (72,337 at 13 programs and about 2,000 more for each further program);
# the ceiling of 1.5 x 147,000 = 220,500 is twice that estimate
cells = 147000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.851

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["stc_clk"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.008, 0.025]

# Scan shift: every clock from the tester
[[timing.clock]]
name = ["core_clk", "hclk", "stc_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Functional port budgets by interface
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Scan outputs carry no functional data and are not observed at speed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift at the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Every port: a neighbour's mid-size buffer, and its input pin with about 20 um of wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: one beat in and one beat out per cycle
[[goal]]
figure = "bench_in_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_out_beats_per_cycle"
min = 1.0
