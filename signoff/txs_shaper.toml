include = "signoff/txs_shaper.limits.toml"
design = "designs/txs_shaper.json"
patience = 4

# the locked planned size is twice the specification's 14,000 cells
[limits]
size_ratio = 0.75

[files]
synth = "build/txs_shaper/1_synth.v"
odb = "build/txs_shaper/6_final.odb"
gds = "build/txs_shaper/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_shaper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_shaper_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "txs_preeq"
lef = "build/txs_preeq/views/txs_preeq.lef"
gds = "build/txs_preeq/6_final.gds"
lib = { slow = "build/txs_preeq/views/txs_preeq_slow.lib", fast = "build/txs_preeq/views/txs_preeq_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous at the pin; a two-flop synchronizer and a register tree follow"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# scan ports, and every port in shift mode, within the tightest of the
# specification's figures
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
