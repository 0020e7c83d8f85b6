source constraints/txs_preeq_func.sdc

# scan_en is left free in the flow, so that hold repair also sees the shift
# paths, which the shift mode times at sign-off
unset_case_analysis [get_ports scan_en]

# Shift mode clocks scan_en at 10 ns and the functional mode holds it at 0, so
# its 1 ns setup paths are not repaired here. Hold paths from it are.
set_false_path -setup -from [get_ports scan_en]

