source constraints/txs_preeq_func.sdc

# scan_en is left free in the flow, so that hold repair also sees the shift
# paths, which the shift mode times at sign-off
unset_case_analysis [get_ports scan_en]

# Shift mode clocks scan_en at 10 ns and the functional mode holds it at 0, so
# its 1 ns setup paths are not repaired here. Hold paths from it are.
set_false_path -setup -from [get_ports scan_en]

# Scan inputs: the second budget leaves them 1.3 ps of hold from the register
# mean, and the first flop of a chain may be clocked 20 ps or more after that
# mean once the tree is routed. In run preeq_route_5 the repair after the tree
# (hold margin 12 ps, placement parasitics) left scan_in[0] to its first flop
# at -1.5 ps at FF in sign-off. The flow asks these inputs for 20 ps more hold
# than sign-off does; sign-off keeps the budget's figure.
set_input_delay {*}$outside -min [expr {[dict get $preeq_budget_second scan_in min] - 20.0}] \
  [get_ports -filter "direction == input" scan_in*]
