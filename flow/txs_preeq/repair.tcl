source flow/txs_preeq/common.tcl
load_timing_stage

estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

save_stage
