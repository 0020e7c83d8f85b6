source flow/txs_preeq/common.tcl
load_timing_stage
check_constraints

repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

global_placement -timing_driven -density $place_density
global_connect

check_macros
check_supplies 0

save_stage
