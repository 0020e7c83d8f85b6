# closing round on the routed database
# After the repair rounds (eco.tcl) of run shaper_route_18, sign-off found
# slew over the 320 ps limit on 56 pins at SS, and 101 more pins lay within
# 20 ps of it, on the final report's extracted parasitics (read from that
# run's database, slow and fast corners):
#   - repair_design's repeaters on u_out's nets from the north and south
#     bands to the east strip (BUFx12f, about 80 um across and 90 um up or
#     down, one load each, 0.33 to 0.45 ns at the load), which the rounds'
#     detour pass left for their setup slack (53 to 178 ps, against its rule
#     of 100 ps a buffer);
#   - scan flops (SDFHx1 to x4) whose QN drives a gate or the next SI 70 um
#     or more away across a column of partitions (0.59 ns at
#     u_return/ret_data[433]/SI), and u_window's load_slew buffers (BUFx16f)
#     driving 85 to 105 um into the partition columns;
#   - partition outputs driving 85 um to u_return's capture registers.
# The rounds estimate each net that they change as a straight line, and
# each round's own repairs leave nets that only the next round sees routed.
# This round changes only what it must, on the extracted parasitics of the
# last round, with no repair_design or repair_timing after it:
#   1. the link registers' lead is narrowed (see below; first pass only);
#   2. the buffers on the paths from named partition ports take the size
#      and threshold voltage that give their endpoints the most setup slack
#      (see below; first pass only);
#   3. the rounds' detour pass (detour_buffers.tcl) runs as in a round;
#   4. every other net with a load whose slew, at either corner, is over
#      close_slew gets buffers along its routed path from the driver to its
#      far loads, one every close_step of path (at least one), each moved
#      along the path off the partitions. Splitting a wire that its RC
#      dominates cuts its delay too: on a wire of length L the Elmore delay
#      goes with L^2, so two halves and a buffer cost less than the whole
#      once the wire delay is larger than twice the buffer's. A net is left
#      only where the driver's setup slack is under close_slack per buffer.
# In run shaper_route_19 one pass of steps 1, 3 and 4 buffered 120 nets
# (125 buffers), and sign-off found slew over the limit on 5 pins (from 56).
# New and resized cells are legalized around locked neighbours and their
# nets routed again, as in a round. The round runs in passes
# (TXS_CLOSE_PASS), each on the final report of the one before.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
eco_load
set block [ord::get_db_block]

set close_slew 300.0
set close_step [ord::microns_to_dbu 150]
set close_slack 30.0
set close_cell BUFx8_ASAP7_75t_R
set close_pass [expr {[info exists ::env(TXS_CLOSE_PASS)] ? $::env(TXS_CLOSE_PASS) : 1}]

set report [open $::env(REPORTS_DIR)/6_close.rpt w]
proc close_line { text } {
  puts $text
  puts $::close_report $text
}
set close_report $report
close_line [format "close: pass %d" $close_pass]
close_line [format "close: before setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set cells [eco_cells_as_routed]
remove_fillers
set locked [eco_lock_placed]
global_route -start_incremental

# 1. the link registers' lead
# The west strip's registers (u_link) lead the partitions' register mean by
# 20 ps by design (cts_repair.tcl). In run shaper_route_18 they reached the
# skew check's earliest early arrival (388.6 ps), 20 ps ahead of the rest
# of the top, and the skew across both levels was 115.3 ps (limit 100). The
# same run's slack left room for less: the link registers' launch setup
# 35.0 ps at SS, the hold of their inputs 20.3 ps at FF. Here the delay
# buffer behind the west strip's tap takes the size, of a set, that brings
# the strip's mean nearest to a lead of close_lead ps. A smaller buffer
# stands on the same place; its two nets are routed again.
# In run shaper_route_19 the BUFx12 went to a BUFx2 (strip mean 421.5 to
# 428.8 ps, extracted, before routing); the earliest early arrival came to
# 393.4 ps, and the skew to 97.8 ps.
set close_lead 10.0
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
proc close_group_mean { tap } {
  set leaves [clock_balance_leaves [[$tap findITerm Y] getNet] {}]
  set times {}
  dict for {leaf registers} $leaves {
    set times [concat $times [lmap pin $registers {clock_balance_arrival $pin}]]
  }
  return [clock_balance_mean $times]
}
proc close_lead_run { lead } {
  set block [ord::get_db_block]
  set latency [clock_balance_read $::env(TXS_PARTITION_LATENCY)]
  set tap [$block findInst clk_tap_west_strip]
  set delay [$block findInst clk_delay_west_strip_0]
  if { $tap eq "NULL" || $delay eq "NULL" } {
    error "close: no clk_tap_west_strip or clk_delay_west_strip_0"
  }
  set target [expr {[clock_balance_mean [dict values [clock_balance_pins]]] + $latency - $lead}]
  set original [[$delay getMaster] getName]
  set best $original
  set best_gap [expr {abs([close_group_mean $tap] - $target)}]
  close_line [format "close: west strip mean %.1f ps, target %.1f ps (lead %.1f ps), delay buffer %s" \
    [close_group_mean $tap] $target $lead $original]
  $delay setDoNotTouch 0
  foreach size {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f} {
    set cell ${size}_ASAP7_75t_R
    replace_cell [$delay getName] $cell
    sta::worst_slack_cmd max
    set mean [close_group_mean $tap]
    close_line [format "close: delay buffer %s, west strip mean %.1f ps" $cell $mean]
    if { abs($mean - $target) < $best_gap - 0.5 } {
      set best $cell
      set best_gap [expr {abs($mean - $target)}]
    }
  }
  replace_cell [$delay getName] $best
  $delay setDoNotTouch 1
  $delay setPlacementStatus PLACED
  sta::worst_slack_cmd max
  close_line [format "close: delay buffer %s to %s, west strip mean %.1f ps" $original $best [close_group_mean $tap]]
}
if { $close_pass == 1 } {
  close_lead_run $close_lead
}

# 2. port paths
# In run shaper_route_19 the 25 ps rule (make port-slack) failed at SS only
# on eq_clip of u_preeq_0: 311.3 ps of setup slack flat against 423.8 ps
# alone. Each bit leaves the partition in the west column and runs about
# 390 um round the spine's congestion to its capture register in u_return,
# through a BUFx16f of repair_design and two BUFx8 of the detour pass, which
# took 58 to 79 ps each at SS with 16 to 22 fF of wire (eq_clip[3]). On
# that run's database, sized one at a time for their endpoint's slack, the
# three took BUFx12f_SL and eq_clip[3] went from 294.7 to 412.4 ps (the
# same parasitics; the nets are routed again here). The buffers on the
# worst path from each named pin take, one at a time in path order, the
# size and flavour that give the path's endpoint the most setup slack, kept
# for 0.5 ps or more.
set close_port_pins {u_preeq_0/eq_clip*}
proc close_port_run { patterns } {
  set resized 0
  foreach pattern $patterns {
    foreach pin [get_pins $pattern] {
      set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
      if { [llength $ends] == 0 } {
        error "close: no path through [get_full_name $pin]"
      }
      set end [lindex $ends 0]
      set endpoint [get_property $end endpoint]
      set before [get_property $end slack]
      set insts {}
      foreach point [get_property $end points] {
        set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
        if { [lsearch $insts $inst] < 0 && [string match BUF* [[$inst getMaster] getName]] } {
          lappend insts $inst
        }
      }
      foreach inst $insts {
        set original [[$inst getMaster] getName]
        set best $original
        set best_slack [get_property $endpoint slack_max]
        foreach size {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
          foreach flavour {R L SL} {
            set cell ${size}_ASAP7_75t_$flavour
            if { $cell eq $original } continue
            replace_cell [$inst getName] $cell
            set slack [get_property $endpoint slack_max]
            if { $slack > $best_slack + 0.5 } {
              set best $cell
              set best_slack $slack
            }
          }
        }
        replace_cell [$inst getName] $best
        if { $best ne $original } {
          # legalized with the new cells, since a larger cell that stayed
          # locked would overlap its neighbours
          $inst setPlacementStatus PLACED
          incr resized
        }
      }
      close_line [format "close: %s to %s, setup %.1f ps, now %.1f ps (%s)" [get_full_name $pin] \
        [get_full_name $endpoint] $before [get_property $endpoint slack_max] \
        [join [lmap inst $insts {list [$inst getName] [[$inst getMaster] getName]}] ", "]]
    }
  }
  close_line "close: port paths, $resized buffers resized"
}
if { $close_pass == 1 } {
  close_port_run $close_port_pins
}

# 3. the rounds' detour pass
source [file join [file dirname [info script]] detour_buffers.tcl]
set detoured [lmap plan $detour_plans {lindex $plan 0}]
close_line "close: detour pass, $detour_inserted buffers on [llength $detour_plans] nets"

# 4. nets with a load over close_slew
# The slews are read on every net first, before any change: a changed net's
# parasitics are estimates from then on.
set close_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } continue
  if { [llength [$net getBTerms]] || [lsearch -exact $detoured [$net getName]] >= 0 } continue
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" && $pin ne "NULL" } {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if { $driver eq "NULL" } continue
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if { $pin ne "" && $pin ne "NULL" } {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set slack [get_property $pin slack_max]
  } else {
    set slack INF
  }
  if { $worst > $close_slew } {
    lappend close_nets [list $net $driver $worst $slack]
  }
}
close_line "close: [llength $close_nets] nets with a pin over $close_slew ps"

# The router may reach a pin at several points and join them through the
# pin's own shape, so that the wire's graph falls into parts that meet only
# there: in a trial on run shaper_route_18's database 32 of 120 nets, among
# them the worst (u_return/_0777_, 0.594 ns at u_return/ret_data[433]/SI),
# had no path in the graph from the point nearest their driver to their far
# loads. The path starts instead at the point nearest the driver among
# those joined by wire to the far loads.
proc close_nearest_joined { edges to x y } {
  set joined [dict create $to 1]
  set open [list $to]
  while { [llength $open] } {
    set point [lindex $open end]
    set open [lrange $open 0 end-1]
    foreach edge [dict get $edges $point] {
      set next [lindex $edge 0]
      if { ![dict exists $joined $next] } {
        dict set joined $next 1
        lappend open $next
      }
    }
  }
  return [detour_nearest $joined $x $y]
}

set close_master [[ord::get_db] findMaster $close_cell]
set close_inserted 0
set close_left 0
foreach entry $close_nets {
  lassign $entry net driver worst slack
  lassign [$driver getAvgXY] found dx dy
  if { !$found } {
    close_line "close: [$net getName] left, no place for its driver"
    incr close_left
    continue
  }
  # the far loads: those within 20 um of the farthest
  set far_distance -1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    lassign [$iterm getAvgXY] found lx ly
    if { !$found } continue
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if { $distance > $far_distance } {
      set far_distance $distance
      set fx $lx
      set fy $ly
    }
  }
  if { $far_distance < 0 } {
    close_line "close: [$net getName] left, no place for its loads"
    incr close_left
    continue
  }
  set cluster {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    lassign [$iterm getAvgXY] found lx ly
    if { !$found } continue
    if { abs($lx - $fx) + abs($ly - $fy) <= $detour_cluster } {
      lappend cluster $iterm
      incr sx $lx
      incr sy $ly
    }
  }
  set cx [expr {$sx / [llength $cluster]}]
  set cy [expr {$sy / [llength $cluster]}]
  set edges [detour_graph [$net getWire]]
  set to [detour_nearest $edges $cx $cy]
  set path [detour_path $edges [close_nearest_joined $edges $to $dx $dy] $to]
  if { [llength $path] < 2 } {
    close_line "close: [$net getName] left, no routed path from its driver to its far loads"
    incr close_left
    continue
  }
  set length [detour_length $path]
  set count [expr {max(1, int(ceil(double($length) / $close_step)) - 1)}]
  if { [string is double -strict $slack] && $slack < $close_slack * $count } {
    close_line [format "close: %s left, %.1f ps of slew, %.1f ps of setup slack for %d buffers" \
      [$net getName] $worst $slack $count]
    incr close_left
    continue
  }
  set places [detour_places $path $length $count]
  if { [llength $places] == 0 } {
    close_line "close: [$net getName] left, its path lies on the partitions"
    incr close_left
    continue
  }
  detour_chain close $close_master $places $cluster $net
  incr close_inserted [llength $places]
  close_line [format "close: %s, %.1f ps of slew, routed %.1f um to %d far loads, %d buffers, %.1f ps of setup slack" \
    [$net getName] $worst [ord::dbu_to_microns $length] [llength $cluster] [llength $places] \
    [expr {[string is double -strict $slack] ? $slack : 1e9}]]
}
close_line "close: $close_inserted buffers, $close_left nets left"

eco_legalize $locked
sta::worst_slack_cmd max
close_line [format "close: estimated setup %.1f ps, hold %.1f ps (changed nets as straight lines)" \
  [worst_slack -max] [worst_slack -min]]

# wires to changed cells and the clock's port net
lassign [eco_changed_nets $cells] changed nets
eco_destroy_wires $nets
global_route -end_incremental
eco_detailed_route $::env(REPORTS_DIR)/6_close_drc.rpt
filler_placement $::env(FILL_CELLS)
eco_connect_supplies
close_line "close: $changed new or changed cells, [dict size $nets] nets routed again"
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
