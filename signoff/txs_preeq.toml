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
plusargs = ["+test=traffic +seed=1", "+test=reset +seed=2", "+test=reset +seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# first partition budget: the top keeps 650 ps of each port path
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.05, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
