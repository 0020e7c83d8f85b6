source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_summary { label } {
  set line [format "eco: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  puts $line
  return $line
}

# extracted parasitics
# The final report's SPEF of this database is read for each corner.
# Extraction in this session stopped with a segmentation fault at the next
# command, so the report after the repair comes from the final report again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $report [eco_summary before]
report_check_types -max_slew -max_capacitance -max_fanout

# cells as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# unchanged cells are locked during legalization so that only new and
# resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# a resized cell that grew can overlap a locked neighbour, which the first
# pass does not move: the trial on run shaper_route_8 left 130 overlaps,
# found by sign-off's placement check, so a second pass moves neighbours too
detailed_placement
check_placement -verbose

# wires to changed cells
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
# The clock's port net is routed again as well: on the repair round's trial
# on run shaper_route_8 the router, working around the changed nets, left
# clk's wire without its M5 segment to the port (a path of one point), and
# the final report stopped on its SPEF (ODB-0395 cannot order clk, STA-1670).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
    dict set nets [$net getName] $net
  }
}
# leaf nets that the clock split took pins from
foreach net $::clock_split_nets {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new or changed cells, [dict size $nets] nets to route again"
global_route -end_incremental

# routing
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
# global_connect passes over dont_touch cells (the tree's delay buffers and
# the budget hold's stages), so the hold is lifted around it
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

puts $report "eco: $changed new or changed cells, [dict size $nets] nets routed again"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
