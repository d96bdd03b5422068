# Bouar-DTU handler partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling allows for synthesis settings
cells = 48000

[limits]
# 3% per rail in total, shared between the top (2%) and this partition (1%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power as the specification fixes it
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x128 = 1.5, fakeregfile_64x64 = 1.5 }

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# outline at RTL freeze: a rectangle sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17800
