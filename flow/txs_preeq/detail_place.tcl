source flow/txs_preeq/common.tcl
load_timing_stage

detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
check_macros
check_supplies

save_stage
