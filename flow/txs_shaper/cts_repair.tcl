# constraints against the built tree
# The SDC gave the partitions' clock pins an ideal latency of 0 before the
# tree, and reading it again does not take that back, so it is unset here;
# left in place it timed each partition's outputs from time 0 (hold -203 ps).
set ::clock_tree_built 1
unset_clock_latency [get_pins u_preeq_*/clk]
unset_clock_latency [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TXS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# top registers against the partitions' registers
# A partition's registers see its pin's arrival plus the latency that its
# view records. The tree builder balances the pins against the top's own
# registers, so the register tree's root gets buffers while the top's mean
# register arrival is more than 14 ps ahead of the partitions' mean; a
# BUFx12 adds about 28 ps.
set fid [open $::env(TXS_PARTITION_LATENCY)]
set partition_latency [string trim [read $fid]]
close $fid
proc partition_register_mean {latency} {
  set total 0.0
  set pins [get_pins u_preeq_*/clk]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    set total [expr {$total + [sta::time_sta_ui $arrival]}]
  }
  return [expr {$total / [llength $pins] + $latency}]
}
set register_root ""
foreach net [get_nets -quiet clk_regs*] {
  set register_root [get_full_name $net]
}
if {$register_root eq ""} {
  error "cts: no register tree root net clk_regs"
}
set added 0
while {1} {
  set top_mean [mean_clock_arrival clk slow]
  set partition_mean [partition_register_mean $partition_latency]
  set gap [expr {$partition_mean - $top_mean}]
  puts [format "cts: top registers %.1f ps, partition registers %.1f ps (pins plus %.1f), gap %.1f ps" \
    $top_mean $partition_mean $partition_latency $gap]
  if {$gap <= 14.0 || $added >= 20} {
    break
  }
  insert_buffer -net $register_root -buffer_cell BUFx12_ASAP7_75t_R -buffer_name txs_clock_delay_$added
  incr added
  estimate_parasitics -placement
}
puts "cts: $added delay buffers at the register tree's root"
report_clock_skew

# repair at both corners
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
