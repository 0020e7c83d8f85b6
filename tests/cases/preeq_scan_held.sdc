source constraints/txs_preeq_shift.sdc

# mode shift before commit d15acb0
set_case_analysis 1 [get_ports scan_en]
