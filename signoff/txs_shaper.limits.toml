kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "fmt_req_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 12.0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

# eight partition outlines, 12 um channels, spine, bands and edge strips
[[goal]]
figure = "die_area_um2"
max = 106000.0
