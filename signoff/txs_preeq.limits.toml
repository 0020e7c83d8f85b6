kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram7_64x28 = 1.0 }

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

# outline at 54% starting utilization, 59.130 x 124.740 um, with grid rounding
[[goal]]
figure = "die_area_um2"
max = 7450.0
