# a2a_top: the specification's limits for the top level and its spine
kind = "block"
kit = "asap7"
cells = 76000                  # ceiling: twice the planned 38,000

[limits]
ir_drop_pct = 1.7              # the top's share of the 2% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.019]
optional = true

# Port budgets by interface
[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 0.256]
output_ns = [0.0, 0.256]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the top-level bench
[[goal]]
figure = "bench_dispatch_milli_beats_per_cycle"
min = 4000

[[goal]]
figure = "bench_combine_lanes"
min = 2
max = 8

[[goal]]
figure = "combine_rate_margin"
value = "bench_combine_milli_beats_per_cycle - 125 * bench_combine_lanes"
min = 0

[[goal]]
figure = "bench_write_latency_cycles"
max = 7

[[goal]]
figure = "bench_write_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_read_latency_cycles"
max = 9

[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# Die at RTL freeze: 357.696 x 473.856 um around four slices of that outline
[[goal]]
figure = "die_area_um2"
max = 169497
