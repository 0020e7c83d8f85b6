source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
eco_load
set block [ord::get_db_block]

proc eco_summary { label } {
  set line [format "eco: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  puts $line
  return $line
}

set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $report [eco_summary before]
report_check_types -max_slew -max_capacitance -max_fanout

set cells [eco_cells_as_routed]

# repair
remove_fillers
set locked [eco_lock_placed]
# the clock's non-default rule is taken off every net: in the trial on run
# shaper_route_8 the router, reworking wires round the changed nets, left
# three nets of that rule open (clk, clk_trunk_0_out, clk_head_east_strip_out)
# and no net without it
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

global_route -start_incremental

# the partitions' inputs against their budget, measured on the extracted
# parasitics before any change of this round: run after the round's repairs,
# as first written, the measure read the new and changed nets as straight
# lines, and on run shaper_route_17's first round it put tap_write of
# u_preeq_3 at 73.3 ps after its partition's mean register clock at FF,
# where the extracted database gives about 210 ps (budget_hold.tcl)
source [file join [file dirname [info script]] budget_hold.tcl]
puts $report "budget hold: $budget_hold_buffers buffers in front of $budget_hold_pins partition pins"
foreach line $budget_hold_lines {
  puts $report $line
}

# the tree against its extracted parasitics, in every round but the last,
# whose clock changes no round after it would repair around
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
set eco_round $::env(TXS_ECO_ROUND)
set eco_last $::env(TXS_ECO_LAST)
if { $eco_round < $eco_last } {
  clock_balance_run
  puts $report "clock balance: round $eco_round of $eco_last, [llength $::clock_balance_changed] clock cells added or resized"
} else {
  puts $report "clock balance: round $eco_round of $eco_last, left out in the last round"
}
source [file join [file dirname [info script]] clock_split.tcl]
clock_split_run
puts $report "clock split: $::clock_split_buffers buffers, $::clock_split_moved leaf buffers moved"
source [file join [file dirname [info script]] detour_buffers.tcl]
repair_design

# the round estimates new and rerouted nets as straight lines: in run
# shaper_route_10 it estimated setup at -3.8 ps and sign-off read -36.1 ps on
# the u_link to u_decode paths, so setup is repaired with a 30 ps margin
repair_timing -setup -setup_margin 30 -repair_tns 100

# hold repair stops with RSZ-0060 at its buffer limit; what it placed stays
# and the misses left are in the final report. In run shaper_route_9 it
# stopped at the default 20% and its 5 ps margin left -15.9 ps at FF after
# extraction, as the rerouted nets came out longer than estimated; in
# shaper_route_10 a 10 ps margin left -4.5 ps (enc_data[245] to u_link).
if { [catch { repair_timing -hold -hold_margin 20 -max_buffer_percent 40 -allow_setup_violations } message] } {
  puts "eco: hold repair stopped: $message"
}
eco_legalize $locked

# wires to changed cells, the clock's port net, and the leaf nets that the
# clock split took pins from
lassign [eco_changed_nets $cells] changed nets
foreach net $::clock_split_nets {
  dict set nets [$net getName] $net
}
eco_destroy_wires $nets
puts "eco: $changed new or changed cells, [dict size $nets] nets to route again"
global_route -end_incremental

eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
eco_connect_supplies

puts $report "eco: $changed new or changed cells, [dict size $nets] nets routed again"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
