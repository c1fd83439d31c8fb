# Zealand-CDE sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.5

[power]
# Each SRAM is taken at 3 mW for the static drop
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Every crossing and asynchronous input is bounded by one core period
max_delay_ns = 0.943

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, outside delay in ns
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "est_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput, from the bench's workload run. Each phase takes at most
# ceil(products / multipliers) cycles, written as (cycles - 1) * M <= products - 1.
[[goal]]
figure = "bench_multipliers"
min = 2
max = 6

[[goal]]
figure = "bench_ingest_cycles"
max = 1024

[[goal]]
figure = "fft_issue_bound"
value = "(bench_fft_cycles - 1) * bench_multipliers"
max = 49151

[[goal]]
figure = "pair_issue_bound"
value = "(bench_pair_cycles - 1) * bench_multipliers"
max = 8191

[[goal]]
figure = "trial_issue_bound"
value = "(bench_trial_cycles - 1) * bench_multipliers"
max = 4095

# Outline fixed at RTL freeze: a die of 292.14 x 146.07 um around a core of
# 283.50 x 141.75 um, both 2:1, at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 42672
max = 42674

# Power recovery after release 1.0: workload power at most 116 mW, a fifth
# below release 1.0's 145.3 mW, with every other limit held
[[goal]]
figure = "power_mw"
max = 116
