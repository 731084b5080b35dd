# Limits of the blit engine's 1.2 GHz speed grade, from its specification: the same
# block, pins and outline as the 1.0 GHz grade, closed at a 0.832 ns core period
# (1.202 GHz, a period that a 1 ps simulation step draws exactly).
kind = "block"
kit = "asap7"
cells = 102000                 # twice the planned 51,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 2.4   # 1.0 GHz estimate of each line-store macro, scaled to 1.2 GHz
macro_mw.fakeregfile_64x64 = 1.44   # 1.0 GHz estimate of each output buffer, scaled to 1.2 GHz

[timing]
max_delay_ns = 0.8             # longest set_max_delay in func: crossings and resets, within one core period

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.832
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode, as at 1.0 GHz: the fabric and mixer sit far away
[[timing.port]]
name = "span_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cout_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rret_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput of the workload run, in pixels per 1,000 cycles
[[goal]]
figure = "bench_px_per_kcycle"
min = 5970

# Outline of the 1.0 GHz grade: a 219.672 x 183.060 um die, so either grade fits the same slot
[[goal]]
figure = "die_area_um2"
min = 40213
max = 40214
