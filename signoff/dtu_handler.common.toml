# Bouar-DTU handler partition: the settings that both revisions share

[[mode]]
name = "func"
sdc = ["flow/constraints/dtu_handler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dtu_handler.shift.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets, derived from the top in the constraints document
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# scan, test and every port in scan shift: half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into the two chains after synthesis; in RTL scan_out is tied low and scan_in is unread"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is the top's synchronized core reset; it asserts asynchronously and is released through u_reset_sync, two flops that rst_n clears"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode u_reset_sync is bypassed and rst_n resets the registers directly; it is held inactive while the chains shift"

# Reserved and range-checked fill bits
[[allow]]
what = "unread_input"
names = ["fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[127]"]
reason = "bit 127 of a fill is reserved; with NUM_SLOTS = 8 a slot has 32 entries, and the top refuses any fill whose entry number needs bits 121 to 123, so the handler reads only bits 116 to 120 of the entry field"
