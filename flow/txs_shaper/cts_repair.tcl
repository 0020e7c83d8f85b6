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

# registers on upper nets
# The tree builder hung five u_return registers on upper nets of the east
# tap, which also drive its leaf buffers (run shaper_route_7: 244.9 ps
# against 397.8 ps for the latest register, and 119.8 ps of clock slew at
# TT). Each register whose net also drives a buffer moves to the nearest leaf
# net below that net, one whose loads are registers only, so that it sees the
# leaves' arrival and slew and stays behind the same tap and gate.
# a buffer that drives part of the tree; the builder's load-balancing
# buffers drive nothing and do not count
proc tree_buffer {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      return 1
    }
  }
  return 0
}
proc leaf_nets_below {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![tree_buffer $iterm]} continue
    incr buffers
    set below [[[$iterm getInst] findITerm Y] getNet]
    if {$below eq "NULL"} continue
    set leaves [concat $leaves [leaf_nets_below $below]]
  }
  if {$buffers == 0} {
    return [list $net]
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set moved 0
set stranded 0
foreach name [dict keys $::clock_groups] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set upper 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [tree_buffer $load]} {
      set upper 1
      break
    }
  }
  if {!$upper} continue
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets_below $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "cts: $name on upper net [$net getName] has no leaf below it"
    incr stranded
    continue
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "cts: %s moved from %s to leaf %s, %.1f um from its driver" $name [$net getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
  incr moved
}
puts "cts: $moved registers moved from upper nets to leaves, $stranded without a leaf"

# leaves that spread too far
# The tree builder's sink clustering joined registers up to 199 um apart on
# one leaf in the west column (run shaper_route_15), which the repair rounds
# then split on the routed database, lengthening the leaf buffers' input
# nets after the tree had been balanced: the west column's other leaves
# came 10 to 41 ps later than before, and skew across both levels rose from
# 129.4 to 188.0 ps. The same split runs here, before the groups are
# balanced and before global routing (clock_split.tcl).
source [file join [file dirname [info script]] clock_split.tcl]
clock_split_run
estimate_parasitics -placement

# register groups against the partitions' registers
# A partition's registers see its pin's arrival plus the latency that its
# view records. Each tap's root takes a BUFx12 (about 28 ps) while its
# group's mean register arrival at the slow corner is more than 14 ps ahead
# of the partitions' mean.
proc read_latency {path} {
  set fid [open $path]
  set latency [string trim [read $fid]]
  close $fid
  return $latency
}
set partition_latency [dict create slow [read_latency $::env(TXS_PARTITION_LATENCY)] \
  fast [read_latency $::env(TXS_PARTITION_LATENCY_FAST)]]
set block [ord::get_db_block]

# offsets of the routed clock
# Routed, run shaper_route_8's clock reached its groups at other times than
# the placement estimate of its tree stage had said, group by group (slow
# corner, mean, routed less estimated): spine -2, west +47, west strip +44,
# east +26, east strip +18 ps. The spine's registers ended 50 ps ahead of
# the partitions' and the west strip's 22 ps behind them, which cost the
# link-to-decoder paths 70 ps of setup. Global routing's parasitics give
# each group's offset below its tap from the placement estimate once, and
# the rounds below add it to the estimate, whose changes are only the
# buffers added at the taps. Above the taps and to the partition pins the
# nets are the script's own, whose guides are kept straight after global
# routing (clock_guides.tcl), as the placement estimate has them.
source [file join [file dirname [info script]] global_route.tcl]
global_route -use_cugr -allow_congestion
estimate_parasitics -global_routing
set routed_taps [tap_arrivals]
set routed_groups [group_arrivals]
estimate_parasitics -placement
set placed_taps [tap_arrivals]
set placed_groups [group_arrivals]
set group_offsets [dict create]
dict for {group corners} $placed_groups {
  set offset [expr {[mean [dict get $routed_groups $group slow]] - [mean [dict get $corners slow]] \
    - [dict get $routed_taps $group] + [dict get $placed_taps $group]}]
  dict set group_offsets $group $offset
  puts [format "cts: %s registers below their tap, global routing against placement %+.1f ps" $group $offset]
}

# the link registers' lead
# The west strip's registers are the link registers. They capture the
# encoder's inputs, whose setup slack at SS was 70 ps or more in run
# shaper_route_12 (enc_valid 70.8 ps, enc_data 140.3 ps), and launch to the
# decoder in the spine over routes that cross the row channel, where that run
# missed setup by 37.2 ps (link_data[243] to map_data[729]) and hold at FF by
# 0.8 ps on enc_data[251]. Clocked ahead of the partitions' mean, both gain
# (useful skew) and the inputs keep their slack; the tap gets a delay buffer
# only once it is more than 14 ps ahead beyond its lead. A lead of 35 ps
# left the strip's registers 31 ps ahead routed (run shaper_route_15), and
# against the partitions' latest registers that alone came to about 106 ps
# of skew across both levels with derates (limit 100), so the lead is 20 ps,
# and the repair rounds keep it (clock_balance.tcl).
set group_lead [dict create west_strip 20.0]

set delay_buffers {}
for {set round 0} {$round < 8} {incr round} {
  set pin_arrivals [partition_pin_arrivals]
  set partition_mean [expr {[mean [lmap {pin corners} $pin_arrivals {dict get $corners slow}]] \
    + [dict get $partition_latency slow]}]
  set added 0
  dict for {group corners} [group_arrivals] {
    set gap [expr {$partition_mean - [mean [dict get $corners slow]] - [dict get $group_offsets $group]}]
    puts [format "cts: round %d, %s registers %.1f ps ahead of the partitions' %.1f" $round $group $gap $partition_mean]
    set lead [expr {[dict exists $group_lead $group] ? [dict get $group_lead $group] : 0.0}]
    if {$gap > 14.0 + $lead} {
      set tap [$block findInst clk_tap_$group]
      set name clk_delay_${group}_[llength [lsearch -all $delay_buffers clk_delay_${group}_*]]
      lassign [$tap getLocation] x y
      clock_buffer $name BUFx12_ASAP7_75t_R $x $y [clock_loads clk_tap_$group]
      lappend delay_buffers $name
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: [llength $delay_buffers] delay buffers at the taps"
foreach name [concat $delay_buffers [lmap group [lsort -unique [dict values $::clock_groups]] {string cat clk_tap_ $group}]] {
  [$block findInst $name] setDoNotTouch 1
}
report_clock_skew

# repair at both corners
# Routed wires ran longer than the placement estimate: run shaper_route_7's
# sign-off found slew over the limit on 1,896 pins and capacitance on 117
# drivers, so the repair after the tree keeps the same margin as placement's.
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement
foreach name $delay_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# arrival table
# Partition registers are their pin's arrival plus the view's latency, and
# each group's gap is its mean against theirs.
set pin_arrivals [partition_pin_arrivals]
set group_arrivals [group_arrivals]
set lines [list [format "%-22s %5s %8s %8s %8s %8s %8s %8s %8s %8s" branch sinks \
  "SS mean" "SS min" "SS max" "SS gap" "FF mean" "FF min" "FF max" "FF gap"]]
dict for {pin corners} $pin_arrivals {
  set row [format "%-22s %5d" $pin 1]
  foreach corner {slow fast} {
    set time [dict get $corners $corner]
    append row [format " %8.1f %8.1f %8.1f %8s" $time $time $time ""]
  }
  lappend lines $row
}
set row [format "%-22s %5s" "partition registers" ""]
foreach corner {slow fast} {
  set times [lmap {pin corners} $pin_arrivals {dict get $corners $corner}]
  set register_mean($corner) [expr {[mean $times] + [dict get $partition_latency $corner]}]
  append row [format " %8.1f %8.1f %8.1f %8s" $register_mean($corner) \
    [expr {[tcl::mathfunc::min {*}$times] + [dict get $partition_latency $corner]}] \
    [expr {[tcl::mathfunc::max {*}$times] + [dict get $partition_latency $corner]}] ""]
}
lappend lines $row
dict for {group corners} $group_arrivals {
  set row [format "%-22s %5d" $group [llength [dict get $corners slow]]]
  foreach corner {slow fast} {
    set times [dict get $corners $corner]
    append row [format " %8.1f %8.1f %8.1f %8.1f" [mean $times] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $register_mean($corner)}]]
  }
  lappend lines $row
}
set report [open $::env(REPORTS_DIR)/4_cts_clock_arrivals.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# supplies of the hand-built buffers
# In run shaper_route_7 the tree's own buffers were left off VDD and VSS, and
# sign-off found their 68 supply pins on no net: global_connect passes over
# dont_touch cells, so the hold is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
