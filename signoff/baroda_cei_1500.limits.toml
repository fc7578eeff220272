# Baroda-CEI 1.5 GHz speed grade sign-off limits, from the specification.
# The same function, outline, pins and latencies in cycles as the 1.4 GHz grade; the core clock is
# 1.5 GHz (a 96 GS/s ADC rate over 64) and AXI 750 MHz, divided from it. Port budgets keep the
# 1.4 GHz grade's absolute delays, which leaves the block less of each shorter period.
kind = "block"
kit = "asap7"
cells = 160000                      # planned size about 80,000 cells; a ceiling of twice that

[limits]
ir_drop_pct = 2.5                   # per rail

[power]
macro_mw.fakeram_256x64 = 3.22      # 256-word macros: 3 mW at 1.4 GHz, scaled to 1.5 GHz
macro_mw.fakeram7_256x32 = 3.22
macro_mw.fakeram7_128x64 = 1.61     # smaller macros: 1.5 mW at 1.4 GHz, scaled to 1.5 GHz
macro_mw.fakeram7_64x28 = 1.61

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

# Clocks: core 1.5 GHz, AXI 750 MHz divided from it; scan shift 100 MHz.
# Setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666667
uncertainty_ns = [0.008, 0.02]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, by interface, in functional mode.
[[timing.port]]
name = ["pil_*"]
modes = ["func"]
input_ns = [0.0, 0.29]              # west pilot stream

[[timing.port]]
name = ["coef_*", "model_*", "rpl_*"]
modes = ["func"]
input_ns = [0.0, 0.32]              # east coefficient, model and replay-request interface
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.7]               # AXI4-Lite, against aclk
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.333333]          # scan pins carry no data in functional mode: half a core period
output_ns = [0.0, 0.333333]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 100 MHz: every port, 30% of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Latency and throughput in cycles, as in the 1.4 GHz grade, from the testbench's workload run.
[[goal]]
figure = "bench_lanes"              # the sizing parameter's range
min = 1
max = 2

[[goal]]
figure = "bench_first_coef_cycles"  # last pilot in to first coefficient out
max = 1250

[[goal]]
figure = "set_cycles_over_bound"    # a set within 1,250 + 2,048/lanes cycles
value = "bench_set_cycles - 1250 - 2048 / bench_lanes"
max = 0

# Outline: the 1.4 GHz grade's frozen 272.16 x 136.08 um die, so that the grades are
# interchangeable on the chip.
[[goal]]
figure = "die_area_um2"
min = 37035
max = 37036
