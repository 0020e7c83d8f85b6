# tap macro clocks onto the register tree
# A leaf qualifies when only buffers lie between it and the clock port, so
# that no macro hangs behind a clock gate.
proc ungated_leaf {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A leaf takes one macro at most. In run preeq_route_4 two macros shared a
# leaf of 17 registers, and clock pin slew at TT reached 67.3 ps (limit 60)
# at its far registers.
set block [ord::get_db_block]
set taken {}
foreach entry $::txs_macro_clocks {
  lassign $entry macro root
  set iterm [$macro findITerm clk]
  lassign [$iterm getAvgXY] found macro_x macro_y
  set nearest ""
  set nearest_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![ungated_leaf $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {[$net getName] in $taken} continue
    lassign [$output getAvgXY] found x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $root for [$macro getName]"
  }
  $iterm connect $nearest
  lappend taken [$nearest getName]
  puts [format "cts: %s clock on %s, %.1f um from its driver" [$macro getName] [$nearest getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# constraints against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TXS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts: mean register clock arrival at %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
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
