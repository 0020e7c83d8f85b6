# clock trim by threshold voltage on the routed database
# The last repair round does not balance the tree (eco.tcl), and its routing
# moves clock wires too: in run shaper_route_18 u_preeq_4's clock pin came
# out at 288.1 ps (slow corner, midway between early and late, extracted),
# against 270.9 to 276.3 ps for the other seven, and its tap macros set the
# skew across both levels (115.3 ps, limit 100). The cells of one size in
# the R, L and SL flavours share their layout but for the threshold
# implant layers (the platform's LEF: identical pins and obstructions), so
# a swap between them keeps every wire and the extracted parasitics, and
# each trial here is timed exactly. On that run's database one flavour step
# of a partition pin's tail or column head moved its pins by 6.5 to 29.1 ps
# (u_preeq_4's tail R to L: -12.7 ps).
# The tails and column heads take, one buffer at a time for up to three
# passes, the flavour that narrows the pins' spread the most, chosen as the
# repair rounds choose sizes and flavours (clock_balance_choose: the
# spread, with half of any rise of the mean). Nothing is placed or routed;
# the final report extracts again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
eco_load
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]

set report [open $::env(REPORTS_DIR)/6_trim.rpt w]
set drivers [clock_balance_branch_drivers]
set arrivals [clock_balance_pins]
set start [clock_balance_mean [dict values $arrivals]]
set score [clock_balance_score $arrivals $start]
set line [format "clock trim: partition pins %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [lindex $score 2]]
puts $line
puts $report $line
for { set pass 0 } { $pass < 3 } { incr pass } {
  set improved 0
  foreach inst $drivers {
    set original [[$inst getMaster] getName]
    if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $original -> size flavour] } {
      error "clock trim: [$inst getName] is a $original, of no known flavour"
    }
    lassign [clock_balance_choose $inst [lmap flavour {R L SL} {expr {"${size}_ASAP7_75t_$flavour"}}] \
      $start $score] best best_score
    if { $best ne $original } {
      set improved 1
      set score $best_score
      set line [format "clock trim: %s %s to %s, pins' spread %.1f ps" [$inst getName] $original $best [lindex $score 2]]
      puts $line
      puts $report $line
    }
  }
  if { !$improved } break
}
set arrivals [clock_balance_pins]
set line [format "clock trim: partition pins now %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
puts $line
puts $report $line
dict for {pin time} $arrivals {
  puts $report [format "clock trim: %s %.1f ps" $pin $time]
}
close $report
# supplies of the swapped cells
eco_connect_supplies
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
