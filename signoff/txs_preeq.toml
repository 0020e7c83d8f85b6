include = "signoff/txs_preeq.limits.toml"
design = "designs/txs_preeq.json"

# the cell ceiling is twice the estimate of 26,000 cells, so the size check
# also holds 1.5 times the estimate
[limits]
size_ratio = 0.75

[files]
synth = "build/txs_preeq/1_synth.v"
odb = "build/txs_preeq/6_final.odb"
gds = "build/txs_preeq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_preeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_preeq_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# the partition at its own ports, resets of the partition alone among them
[[extra_bench]]
top = "partition_tb"
files = ["tb/txs_pkg.sv", "tests/partition/partition_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=reset +seed=2", "+test=reset +seed=3", "+test=held +seed=4", "+test=held +seed=5"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# second partition budget (constraints/txs_budget_second.tcl, written from the
# flat run of shaper_route_9): "*" holds the loosest figure of each direction,
# and each group's entry tightens it to that group's figures. The first budget
# was [0.05, 0.65] on every input and [0.0, 0.65] on every output.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.1597, 0.298]
output_ns = [0.0317, 0.1209]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "win_data*"
input_ns = [0.0008, 0.298]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "win_valid*"
input_ns = [0.0702, 0.5059]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tap_read*"
input_ns = [0.1384, 0.506]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tap_write*"
input_ns = [0.1597, 0.5342]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tap_addr*"
input_ns = [0.1013, 0.8125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n*"
input_ns = [0.0564, 0.6208]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan_in has a setup figure of its own in mode func (755 ps, see the
# partition's func SDC); shift keeps the second budget's 795 ps
[[timing.port]]
name = "scan_in*"
input_ns = [0.0013, 0.755]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eq_data*"
output_ns = [-0.0687, 0.1209]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eq_clip*"
output_ns = [-0.0222, 0.3454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0317, 0.7457]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
