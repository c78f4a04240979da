kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.5 }

# watermarks and reset pins into synchronizers
[timing]
max_delay_ns = 1.0

# control clock, divided from the core clock
[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# core clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input row streams and the control clock enable
[[timing.port]]
name = ["cdef_*", "fin_*", "ctrl_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# upscaled rows out
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# grained rows out
[[timing.port]]
name = ["fg_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4-Lite and interrupt, on the control clock
[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput of the workload run
[[goal]]
figure = "bench_grain_msps"
min = 3800

[[goal]]
figure = "bench_upscale_msps"
min = 3800
