# Pumori-DPDA eight-lane derivative limits

kind = "block"
kit = "asap7"
# Ceiling at twice the 110,000-cell estimate at eight lanes
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[timing]
max_delay_ns = 0.6

# Functional clocks
[[timing.clock]]
name = "compute_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift clocks
[[timing.clock]]
name = "compute_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Capture streams from the abutting datapath
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Packet link to the control fabric
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Tester timing in scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Update length against the bound for the lane count built, 22,000 + 336,000 / lanes
[[goal]]
figure = "update_cycles_over_bound"
value = "bench_update_cycles / (22000 + 336000 / bench_lanes)"
max = 1.0

# Eight lanes, the requirements' planned count
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# Update from a stored capture at eight lanes
[[goal]]
figure = "bench_update_cycles"
max = 64000

# Outline fixed at the eight-lane synthesis, a die of 202.068 x 301.860 um
[[goal]]
figure = "die_area_um2"
max = 60997
