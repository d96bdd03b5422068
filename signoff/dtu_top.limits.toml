# Bouar-DTU top level: limits from the specification
kind = "block"
kit = "asap7"

# planned 17,000 cells of top logic; the ceiling allows for synthesis settings
cells = 34000

[limits]
# 3% per rail in total, shared between this level (2%) and the handler partitions (1%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# fabric clock (AHB-Lite), functional mode, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# payload stream inputs
[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 0.56]

# checkpoint fill link inputs
[[timing.port]]
name = "ck_*"
modes = ["func"]
input_ns = [0.0, 0.50]

# host scatter writes out, write credits in
[[timing.port]]
name = "hw_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# completions
[[timing.port]]
name = "cpl_*"
modes = ["func"]
output_ns = [0.0, 0.44]

# AHB-Lite register port on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every other port and every port in scan shift: half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained workload: one 64-byte host write per core cycle
[[goal]]
figure = "bench_host_write_gbps"
min = 51.2

# outline at RTL freeze: the L's bounding box, notch included
[[goal]]
figure = "die_area_um2"
max = 298600
