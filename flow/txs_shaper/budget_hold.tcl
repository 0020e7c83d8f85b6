# hold against the partition budget
# The project's rule for the partitions' ports: no port path of an instance
# is more than 25 ps worse flat than at partition level. At partition level
# an input arrives at the budget's minimum after the partition's mean
# register clock, and flat it arrives when the top delivers it, so the two
# slacks differ by exactly that arrival less the budget's minimum. Hold
# repair at the top only meets the partition view's own hold check, and in
# run shaper_route_14 tap_write of u_preeq_2 and u_preeq_6 and tap_read of
# u_preeq_6 came 40.9 to 88.3 ps worse flat than alone at FF. Here each
# partition input whose earliest arrival at the fast corner, counted from
# its partition's mean register clock, lies more than 15 ps (the rule's
# 25 ps less 10 ps of margin) before the budget's minimum gets BUFx2 stages
# in front of its pin, one at a time, until it no longer does. The mean
# register clock is the partition clock pin's arrival, midway between early
# and late, with the partition view's own latency from that pin at FF.
# Tried on the routed database of the release run (shaper_route_13), this
# measure came within 6 ps of the flat check on u_preeq_6's tap_read,
# tap_write and rst_n, and 33 to 41 ps early on tap_write of u_preeq_1, 2,
# 5 and 7, whose flat arrival counts from a later mean register clock than
# the view's latency gives (the cause is not found). It is never later than
# the flat check there, so it may add stages that the rule does not need;
# these ports have 400 ps or more of setup to spare flat. In that trial it
# placed 41 buffers in front of 14 pins. In run shaper_route_15 it read
# tap_write of u_preeq_3 about 120 ps early, put six stages in front of it,
# and the pin's setup came 71.2 ps worse flat than alone at SS, against the
# same rule. So the stages also stop before the pin's latest arrival at the
# slow corner, counted from its partition's mean register clock there, comes
# later than the budget's maximum plus the rule's 25 ps less 10 ps of
# margin: a stage is taken back if it passes that ceiling.

set budget_hold_cell BUFx2_ASAP7_75t_R
set budget_hold_margin 10.0
set budget_hold_rule 25.0
set budget_hold_stages 12
set budget_hold_corner fast
set budget_hold_setup_corner slow

# the written SDC of a routed database no longer sources the arrival
# procedures that the project's SDC takes from the sign-off kit
source /opt/signoff/sdc.tcl
source constraints/txs_budget_second.tcl
source [file join [file dirname [info script]] buffer.tcl]
set latency_file [open $::env(TXS_PARTITION_LATENCY_FAST)]
set budget_hold_latency [string trim [read $latency_file]]
close $latency_file
if { ![string is double -strict $budget_hold_latency] } {
  error "budget hold: no latency in $::env(TXS_PARTITION_LATENCY_FAST)"
}
set latency_file [open $::env(TXS_PARTITION_LATENCY)]
set budget_hold_setup_latency [string trim [read $latency_file]]
close $latency_file
if { ![string is double -strict $budget_hold_setup_latency] } {
  error "budget hold: no latency in $::env(TXS_PARTITION_LATENCY)"
}

# earliest data arrival at a pin at the fast corner, ps from the clock's edge
proc budget_hold_arrival { pin } {
  set ends [find_timing_paths -to $pin -path_delay min -corner $::budget_hold_corner -group_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  set end [lindex $ends 0]
  return [sta::time_sta_ui [$end data_arrival_time]]
}

# latest data arrival at a pin at the slow corner, ps from the clock's edge
proc budget_hold_late { pin } {
  set ends [find_timing_paths -to $pin -path_delay max -corner $::budget_hold_setup_corner -group_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# the partition clock pin's arrival at a corner, midway between early and
# late
proc budget_hold_clock { partition {corner ""} } {
  if { $corner eq "" } {
    set corner $::budget_hold_corner
  }
  set vertex [lindex [[get_pins $partition/clk] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $arrivals clk $corner] } {
    error "budget hold: no clock arrival at $partition/clk at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc budget_hold_insert { iterm index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::budget_hold_cell]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set name "budget_hold_${index}"
  while { [$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL" } {
    incr index
    set name "budget_hold_${index}"
  }
  # beside the pin, in the channel that the pin faces
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set outward [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1 : -1}]
  set x [expr {$pin_x + $outward * ([ord::microns_to_dbu 2.0] + [$master getWidth] / 2)}]
  set inst [place_buffer $name $master $x $pin_y [list $iterm] $net]
  # the round's repairs run after the budget hold, and would take the
  # stages out again for setup
  $inst setDoNotTouch 1
  return $index
}

set budget_hold_index 0
set budget_hold_buffers 0
set budget_hold_pins 0
set budget_hold_lines {}
foreach partition [lsort [lmap inst [get_cells *] {expr {[get_property $inst is_macro] ? [get_full_name $inst] : [continue]}}]] {
  if { [[[[ord::get_db_block] findInst $partition] getMaster] getType] ne "BLOCK" } {
    continue
  }
  set mean [expr {[budget_hold_clock $partition] + $budget_hold_latency}]
  set setup_mean [expr {[budget_hold_clock $partition $budget_hold_setup_corner] + $budget_hold_setup_latency}]
  foreach pin [get_pins $partition/* -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    regsub {\[.*} $port {} group
    if { ![dict exists $preeq_budget_second $group] } {
      continue
    }
    set floor [expr {[dict get $preeq_budget_second $group min] - $budget_hold_rule + $budget_hold_margin}]
    set arrival [budget_hold_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    set before [expr {$arrival - $mean}]
    if { $before >= $floor } {
      continue
    }
    set ceiling [expr {[dict get $preeq_budget_second $group max] + $budget_hold_rule - $budget_hold_margin}]
    set iterm [sta::sta_to_db_pin $pin]
    set stages 0
    set now $before
    set late ""
    set capped 0
    while { $now < $floor && $stages < $budget_hold_stages } {
      set budget_hold_index [budget_hold_insert $iterm $budget_hold_index]
      set late_arrival [budget_hold_late $pin]
      if { $late_arrival ne "" && $late_arrival - $setup_mean > $ceiling } {
        # the stage would break the rule at the slow corner: taken back
        set inst [[ord::get_db_block] findInst budget_hold_$budget_hold_index]
        $inst setDoNotTouch 0
        set out [[$inst findITerm Y] getNet]
        set in [[$inst findITerm A] getNet]
        $iterm disconnect
        $iterm connect $in
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set capped 1
        break
      }
      set late $late_arrival
      incr budget_hold_index
      incr stages
      set now [expr {[budget_hold_arrival $pin] - $mean}]
    }
    incr budget_hold_pins
    incr budget_hold_buffers $stages
    set late_text [expr {$late eq "" ? "" : [format ", latest %.1f ps (ceiling %.1f ps)" [expr {$late - $setup_mean}] $ceiling]}]
    set line [format "budget hold: %s arrives %.1f ps after the mean register clock, floor %.1f ps; %d stages, now %.1f ps%s%s" \
      [get_full_name $pin] $before $floor $stages $now $late_text [expr {$capped ? ", stopped at the setup ceiling" : ""}]]
    puts $line
    lappend budget_hold_lines $line
    if { $now < $floor } {
      puts "budget hold: [get_full_name $pin] still short after $stages stages"
    }
  }
}
puts "budget hold: $budget_hold_buffers buffers in front of $budget_hold_pins partition pins"
