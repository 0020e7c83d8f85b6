source constraints/txs_budget.tcl

# clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# partition latency before the tree
# Each partition's timing view carries its own pin-to-register latency, so
# the ideal clock gives the top's registers that latency and the partition
# clock pins none. The propagated tree replaces both.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency $preeq_clock_latency [get_clocks clk]
  set_clock_latency 0 [get_pins u_preeq_*/clk]
}

# on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv_derate}] -net_delay

# The tap macros, flat inside the partitions, have a typical view only. Against
# the partitions' timing views there are none, and no derate is set.
set typical_only [get_lib_cells -quiet */fakeram7_64x28]
if {[llength $typical_only]} {
  set_timing_derate -early [expr {1.0 - $typical_only_derate}] -cell_delay $typical_only
  set_timing_derate -late [expr {1.0 + $typical_only_derate}] -cell_delay $typical_only
}

# mode
# Shift mode leaves scan_en free. At the 10 ns period it times the chains
# and the enable itself, from the port to the SE pins of the scan flops and
# of the clock gates, setup and hold, so the switch between shift and
# capture that a scan test makes at this clock is timed; the capture paths
# are timed at 10 ns as well.

# port drivers, left out of the timing views
set_driving_cell -lib_cell $shaper_clock_driver [get_ports clk]
set_driving_cell -lib_cell $shaper_input_driver [all_inputs -no_clocks]

# port loads
set_load $shaper_output_load [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $link_input_max [get_ports {enc_valid enc_type enc_data[*]}]
set_input_delay {*}$outside -min $link_input_min [get_ports {enc_valid enc_type enc_data[*]}]
set_output_delay {*}$outside -max $request_output_max [get_ports {fmt_req_valid fmt_req_format}]
set_output_delay {*}$outside -min $request_output_min [get_ports {fmt_req_valid fmt_req_format}]
set_output_delay {*}$outside -max $sample_output_max [get_ports {smp_valid smp_frame smp_data[*]}]
set_output_delay {*}$outside -min $sample_output_min [get_ports {smp_valid smp_frame smp_data[*]}]

set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $scan_output_min [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous at the pin and enters a two-flop synchronizer. Its
# input delay only starts the path, which keeps a bound on the wire to the
# first stage and no hold check. It counts from the clock's edge at the pin,
# not from the mean register arrival, since -ignore_clock_latency takes
# nothing off a reference pin's latency (516 ps at SS after the tree).
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $reset_max_delay -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
