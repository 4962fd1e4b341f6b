# cid3: the three-lane derivative of the identifier, one flat level
kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x256 = 2.0

[timing]
max_delay_ns = 0.74

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.482]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "krn_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Sustained update rate: 1,296/(2 x lanes) + 42 cycles or fewer
[[goal]]
figure = "update_cycles_over_bound"
value = "bench_update_cycles - (1296 / (2 * bench_lanes) + 42)"
max = 0

# Outline: joins at the derivative's freeze, from its first synthesis
