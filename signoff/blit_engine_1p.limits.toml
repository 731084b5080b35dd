# Limits of the one-pipe blit engine, from its specification: the blit engine's
# sources with one slice pipe, five register files and an outline of its own.
# The outline joins them at its RTL freeze.
kind = "block"
kit = "asap7"
cells = 90000                  # twice the planned 45,000 standard cells of the one-pipe build

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 2.0   # estimate for each line-store macro
macro_mw.fakeregfile_64x64 = 1.2    # estimate for each output buffer

[timing]
max_delay_ns = 1.0             # bound on each crossing between clk and ring_clk

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Port budgets by interface, functional mode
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

# Sustained throughput of the one-pipe workload run, in pixels per 1,000 cycles
[[goal]]
figure = "bench_px_per_kcycle"
min = 2985
