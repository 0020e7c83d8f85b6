source constraints/txs_budget.tcl

# clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -net_delay

# The tap macros have a typical view only, so their arcs take twice the derate.
set_timing_derate -early [expr {1.0 - $typical_only_derate}] -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late [expr {1.0 + $typical_only_derate}] -cell_delay [get_lib_cells */fakeram7_64x28]

# mode
# Shift mode leaves scan_en free. At the 10 ns period it times the chains
# and the enable itself, from the port to the SE pins of the scan flops and
# of the clock gates, setup and hold, so the switch between shift and
# capture that a scan test makes at this clock is timed; the capture paths
# are timed at 10 ns as well.

# port drivers, left out of the timing views
set_driving_cell -lib_cell $preeq_clock_driver [get_ports clk]
set_driving_cell -lib_cell $preeq_input_driver [all_inputs -no_clocks]

# port loads
set_load $preeq_output_load [all_outputs]

# port budgets, first budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $preeq_input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $preeq_input_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $preeq_output_max [all_outputs]
set_output_delay {*}$outside -min $preeq_output_min [all_outputs]

# second budget
# Per port group, from the flat run of shaper_route_9 (worst instance with
# 10 ps of margin, doc/plan.rst, "Second budget"); each figure replaces the
# first budget's for its group.
source constraints/txs_budget_second.tcl
foreach {group figures} $preeq_budget_second {
  set inputs [get_ports -quiet -filter "direction == input" $group]
  set outputs [get_ports -quiet -filter "direction == output" $group]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "second budget: no port $group"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [dict get $figures max] $inputs
    set_input_delay {*}$outside -min [dict get $figures min] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [dict get $figures max] $outputs
    set_output_delay {*}$outside -min [dict get $figures min] $outputs
  }
}

# scan_en in mode shift
# Mode func holds scan_en at 0, so this mode alone times it, and the second
# budget, taken when no mode timed it, has no figure for it: it kept the first
# budget's 650 ps. The top drives scan_en to the eight partitions and to its
# own scan flops through one buffered net, and in the flat run of
# shaper_route_23 (setup at SS) u_preeq_1's scan_en pin had 6,810.5 ps of
# slack against 8,370.5 ps with this figure at 650 ps: the top's share there
# is 1,560.0 ps more than the first budget gave. The figure below is that
# share with 10 ps of margin, as the second budget sets its groups. Hold keeps
# the first budget's 50 ps, which every instance met flat with at least
# 245.9 ps at FF against 48.3 ps alone.
set preeq_scan_enable_shift_max 2220.0
set_input_delay {*}$outside -max $preeq_scan_enable_shift_max [get_ports scan_en]
