source constraints/txs_preeq_func.sdc

# scan_en is left free in the flow, so that hold repair also sees the shift
# paths, which the shift mode times at sign-off
unset_case_analysis [get_ports scan_en]

# Shift mode clocks scan_en at 10 ns and the functional mode holds it at 0, so
# its 1 ns setup paths are not repaired here. Hold paths from it are.
set_false_path -setup -from [get_ports scan_en]


# Scan inputs: the second budget leaves them 1.3 ps of hold and 795 ps of
# input delay from the register mean, and in run preeq_route_5 sign-off read
# hold -1.5 ps at FF and setup +41.9 ps at SS from scan_in[0] to its first
# flop. The repair in the flow saw less setup slack than hold buffers need
# and placed none on these paths (it did not either with 20 ps more hold
# asked, run preeq_route_6). The flow therefore gives these inputs 40 ps less
# input delay for setup than sign-off does, so that hold buffers fit, and
# sign-off keeps the budget's figures.
set_input_delay {*}$outside -max [expr {[dict get $preeq_budget_second scan_in max] - 40.0}] \
  [get_ports -filter "direction == input" scan_in*]
